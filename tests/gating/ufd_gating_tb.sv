`timescale 1ns / 1ps

module ufd_gating_tb;

  ufd_tb bench ();

  // the same RTL with every clock gate transparent, on the inputs of bench.dut
  logic syn_ready;
  logic cor_valid;
  logic [127:0] cor_data;
  logic cor_last;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic tdo;
  logic [19:0] scan_out;

  ufd_top_free free (
    .clk(bench.dut.clk),
    .rst_n(bench.dut.rst_n),
    .syn_valid(bench.dut.syn_valid),
    .syn_ready(syn_ready),
    .syn_data(bench.dut.syn_data),
    .cor_valid(cor_valid),
    .cor_ready(bench.dut.cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last),
    .hclk(bench.dut.hclk),
    .hresetn(bench.dut.hresetn),
    .ahb_hsel(bench.dut.ahb_hsel),
    .ahb_haddr(bench.dut.ahb_haddr),
    .ahb_htrans(bench.dut.ahb_htrans),
    .ahb_hwrite(bench.dut.ahb_hwrite),
    .ahb_hsize(bench.dut.ahb_hsize),
    .ahb_hburst(bench.dut.ahb_hburst),
    .ahb_hprot(bench.dut.ahb_hprot),
    .ahb_hwdata(bench.dut.ahb_hwdata),
    .ahb_hready(bench.dut.ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .tck(bench.dut.tck),
    .trst_n(bench.dut.trst_n),
    .tms(bench.dut.tms),
    .tdi(bench.dut.tdi),
    .tdo(tdo),
    .scan_en(bench.dut.scan_en),
    .test_mode(bench.dut.test_mode),
    .scan_in(bench.dut.scan_in),
    .scan_out(scan_out)
  );

  longint clk_edges = 0;
  longint hclk_edges = 0;
  longint tck_edges = 0;
  bit differed = 0;

  // Outputs are taken as they were just before the edge, so that the order of
  // events within the time step cannot make a difference appear.
  `define GATING_COMPARE(port) \
    if (!differed && $sampled(bench.dut.port) !== $sampled(port)) begin \
      differed = 1; \
      $error("gating: %s differs at %t, %s edge of %s: gated 'h%h, free 'h%h", `"port`", $realtime, edge_name, clock, \
             $sampled(bench.dut.port), $sampled(port)); \
    end

  task automatic compare(input string clock, input logic level);
    string edge_name;
    edge_name = level ? "rising" : "falling";
    `GATING_COMPARE(syn_ready)
    `GATING_COMPARE(cor_valid)
    `GATING_COMPARE(cor_data)
    `GATING_COMPARE(cor_last)
    `GATING_COMPARE(ahb_hreadyout)
    `GATING_COMPARE(ahb_hrdata)
    `GATING_COMPARE(ahb_hresp)
    `GATING_COMPARE(ahb_irq)
    `GATING_COMPARE(tdo)
    `GATING_COMPARE(scan_out)
    if (differed)
      $finish;
  endtask

  `undef GATING_COMPARE

  always @(edge bench.dut.clk) begin
    clk_edges++;
    compare("clk", bench.dut.clk);
  end

  always @(edge bench.dut.hclk) begin
    hclk_edges++;
    compare("hclk", bench.dut.hclk);
  end

  always @(edge bench.dut.tck) begin
    tck_edges++;
    compare("tck", bench.dut.tck);
  end

  final begin
    $display("gating: %0d clk, %0d hclk and %0d tck edges compared", clk_edges, hclk_edges, tck_edges);
    if (!differed && clk_edges > 0 && hclk_edges > 0 && tck_edges > 0)
      $display("GATING PASS");
  end

endmodule
