`timescale 1ns / 1ps

module ufd_bist_tb;

  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h02C;
  localparam int STATUS_BIST_BUSY = 12;
  localparam int STATUS_BIST_PASS = 13;
  localparam int STATUS_BIST_FAIL = 14;

  localparam logic [3:0] IR_MBIST_CTRL = 4'h2;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h3;
  localparam logic [3:0] MBIST_START_BOTH = 4'b0111;

  // the march takes 11 operations a word on each SRAM in turn
  localparam int POLL_LIMIT = 400;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.37ns;
    forever #0.55555ns clk = ~clk;
  end

  initial begin
    #0.91ns;
    forever #1.25ns hclk = ~hclk;
  end

  initial begin
    #3.33ns;
    forever #5ns tck = ~tck;
  end

  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  logic syn_valid = 1'b0;
  logic [127:0] syn_data = '0;
  logic cor_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;

  logic syn_ready;
  logic cor_valid;
  logic [127:0] cor_data;
  logic cor_last;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic tms;
  logic tdi;
  logic tdo;
  logic [19:0] scan_out;

  ufd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ufd_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  ufd_tap_driver u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  int errors = 0;

  function automatic void report(string text);
    $display("%t ERROR bist: %s", $realtime, text);
    errors++;
  endfunction

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  initial begin
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [31:0] status;
    int polls;

    #0.2ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    clk_cycles(100);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    clk_cycles(40);

    // the core lets the TAP start the test
    u_ahb.write(REG_BIST_CTRL, 32'h1);
    u_ahb.expect_read(REG_BIST_CTRL, 32'h1, 32'h1, "BIST_CTRL");

    // start on both SRAMs
    u_tap.reset_by_tms();
    u_tap.expect_ir_capture(IR_MBIST_CTRL);
    u_tap.shift_dr(4, 64'(MBIST_START_BOTH), captured);
    u_tap.expect_ir_capture(IR_MBIST_STATUS);

    // status: [0] busy, [1] done, [2] pass rbuf, [3] fail rbuf, [4] pass clog, [5] fail clog
    polls = 0;
    do begin
      u_tap.idle(50);
      u_tap.shift_dr(8, 64'd0, captured);
      polls++;
    end while (captured[1] !== 1'b1 && polls < POLL_LIMIT);

    $display("%t bist: status %b after %0d polls", $realtime, captured[7:0], polls);
    $display("bist: rbuf pass %b fail %b, clog pass %b fail %b", captured[2], captured[3], captured[4], captured[5]);
    if (captured[1] !== 1'b1)
      report("the test did not finish");
    if (captured[0] !== 1'b0 || captured[7:6] !== 2'b00)
      report($sformatf("status reads %b once done", captured[7:0]));
    if (captured[3:2] !== 2'b01)
      report("u_rbuf did not pass");
    if (captured[5:4] !== 2'b01)
      report("u_clog did not pass");

    // the register port tells the same
    u_ahb.read(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_PASS] !== (captured[3:2] == 2'b01 && captured[5:4] == 2'b01)
        || status[STATUS_BIST_FAIL] !== (captured[3] || captured[5]))
      report($sformatf("STATUS reads busy %b pass %b fail %b", status[STATUS_BIST_BUSY], status[STATUS_BIST_PASS],
                       status[STATUS_BIST_FAIL]));

    if (errors + u_ahb.errors + u_tap.errors > 0)
      $error("BIST FAIL");
    else
      $display("BIST PASS");
    $finish;
  end

  initial begin
    #1ms;
    $error("BIST FAIL: watchdog");
    $finish;
  end

endmodule
