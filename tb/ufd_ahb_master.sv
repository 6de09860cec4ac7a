`timescale 1ns / 1ps

module ufd_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam realtime SKEW = 0.3ns;

  int errors = 0;
  logic [2:0] transfer_size = 3'b010;
  logic data_phase = 1'b0;
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;

  // one slave behind a default slave that answers while nothing is in its data phase
  assign hready = data_phase ? hreadyout : 1'b1;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic void report(string text);
    $display("%t ERROR ahb: %s", $realtime, text);
    errors++;
  endfunction

  // two-cycle error response
  always @(posedge hclk) begin
    if (hresetn && data_phase && hreadyout && hresp && !(previous_hresp && !previous_hreadyout))
      report("ERROR response completed without its first cycle (hresp high, hreadyout low)");
    previous_hresp <= hresp;
    previous_hreadyout <= hreadyout;
  end

  // A transfer abandoned by hresetn returns error = 1 and aborted = 1. Inputs
  // are taken at the rising edge and outputs change a skew after it. With
  // at_once the address phase is driven at the call, not after the next edge.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output logic aborted,
                        input bit at_once = 0);
    rdata = 'x;
    error = 1'b0;
    aborted = 1'b0;

    // address phase
    if (!at_once) begin
      @(posedge hclk);
      #(SKEW);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = transfer_size;
    hburst = 3'b000;
    hprot = 4'b0011;
    do begin
      @(posedge hclk);
      if (!hresetn)
        aborted = 1'b1;
    end while (!hready && !aborted);

    // data phase
    if (!aborted) begin
      #(SKEW);
      data_phase = 1'b1;
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      haddr = '0;
      if (write)
        hwdata = wdata;
      do begin
        @(posedge hclk);
        if (!hresetn)
          aborted = 1'b1;
      end while (!hreadyout && !aborted);
      rdata = hrdata;
      error = hresp;
    end
    #(SKEW);
    data_phase = 1'b0;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (aborted)
      error = 1'b1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit at_once = 0);
    logic error;
    logic aborted;
    access(1'b0, address, '0, data, error, aborted, at_once);
    if (error && !aborted)
      report($sformatf("read of 0x%03h got an ERROR response", address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit at_once = 0);
    logic [31:0] unused;
    logic error;
    logic aborted;
    access(1'b1, address, data, unused, error, aborted, at_once);
    if (error && !aborted)
      report($sformatf("write of 0x%08h to 0x%03h got an ERROR response", data, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name, input bit at_once = 0);
    logic [31:0] data;
    read(address, data, at_once);
    if ((data & mask) !== (expected & mask))
      report($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h under mask 0x%08h",
                       name, address, data, expected, mask));
  endtask

  // accesses that must end in an ERROR response
  task automatic expect_error(input logic is_write, input logic [11:0] address, input string name);
    logic [31:0] data;
    logic error;
    logic aborted;
    access(is_write, address, 32'h0000_0001, data, error, aborted);
    if (!error)
      report($sformatf("%s (0x%03h) completed OKAY, expected ERROR", name, address));
  endtask

endmodule
