`timescale 1ns / 1ps

module ufd_xprop_tb;

  localparam int NUM_TILES = 8;
  localparam int REPORT_LIMIT = 5;

  localparam logic [11:0] REG_POWER = 12'h010;
  localparam logic [31:0] POWER_CLK_EN = 32'h1;
  localparam logic [31:0] POWER_RESET_RELEASE = 32'h2;
  localparam logic [31:0] POWER_CLAMP_RELEASE = 32'h4;
  localparam logic [31:0] POWER_ROW_ACTIVE = 32'h8;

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

  // quiet inputs
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  logic syn_valid = 1'b0;
  logic [127:0] syn_data = '0;
  logic cor_ready = 1'b0;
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

  // control outputs of each tile, gathered by name
  logic [NUM_TILES-1:0][13:0] tile_control;
  logic [3:0] switched_control;

  `define UFD_TILE_CONTROL(k) \
    assign tile_control[k] = {dut.u_tile_``k.sts_done, dut.u_tile_``k.sts_odd, dut.u_tile_``k.sts_overflow, \
                              dut.u_tile_``k.sts_error, dut.u_tile_``k.mrg_o_valid, dut.u_tile_``k.cor_valid, \
                              dut.u_tile_``k.halo_n_o_valid, dut.u_tile_``k.halo_e_o_valid, \
                              dut.u_tile_``k.halo_s_o_valid, dut.u_tile_``k.halo_w_o_valid, \
                              dut.u_tile_``k.halo_n_i_ready, dut.u_tile_``k.halo_e_i_ready, \
                              dut.u_tile_``k.halo_s_i_ready, dut.u_tile_``k.halo_w_i_ready};

  `UFD_TILE_CONTROL(0)
  `UFD_TILE_CONTROL(1)
  `UFD_TILE_CONTROL(2)
  `UFD_TILE_CONTROL(3)
  `UFD_TILE_CONTROL(4)
  `UFD_TILE_CONTROL(5)
  `UFD_TILE_CONTROL(6)
  `UFD_TILE_CONTROL(7)

  // checks, armed once each reset has acted
  bit core_armed = 0;
  bit ahb_armed = 0;
  bit tap_armed = 0;
  bit [NUM_TILES-1:0] tile_armed = '0;
  bit clamps_closed = 1;
  int findings = 0;
  longint checked = 0;

  int reported [string];

  // the first few findings of each kind are printed
  function automatic void report(string kind, string text);
    if (!reported.exists(kind))
      reported[kind] = 0;
    if (reported[kind] < REPORT_LIMIT)
      $display("%t ERROR unknown: %s %s", $realtime, kind, text);
    reported[kind]++;
    findings++;
  endfunction

  // outputs are sampled half a cycle after the edge that launches them
  always @(negedge clk) begin
    if (core_armed) begin
      checked++;
      if ($isunknown({syn_ready, cor_valid, cor_last}))
        report("core:", $sformatf("syn_ready %b cor_valid %b cor_last %b", syn_ready, cor_valid, cor_last));
      if (cor_valid === 1'b1 && $isunknown(cor_data))
        report("core:", "cor_data is unknown while cor_valid is high");
      if (clamps_closed && dut.u_clamp.data_out !== '0)
        report("clamps:", "a closed clamp passes a value other than zero");
    end
    for (int k = 0; k < NUM_TILES; k++) begin
      if (tile_armed[k] && $isunknown(tile_control[k]))
        report($sformatf("u_tile_%0d", k), $sformatf("control outputs %b", tile_control[k]));
    end
  end

  always @(negedge hclk) begin
    if (ahb_armed && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
      report("ahb:", $sformatf("ahb_hreadyout %b ahb_hresp %b ahb_irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
  end

  always @(posedge tck) begin
    if (tap_armed && $isunknown(tdo))
      report("tap:", $sformatf("tdo %b", tdo));
  end

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // The resets fall just after time zero, so that trst_n sees an edge. A reset
  // has acted once it has passed its synchronizer and one more edge.
  initial begin
    #0.2ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    #0.8ns;
    tap_armed = 1;
    clk_cycles(8);
    core_armed = 1;
    tile_armed[3:0] = '1;
    repeat (8)
      @(posedge hclk);
    ahb_armed = 1;
    clk_cycles(40);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    clk_cycles(200);

    // the switched row comes up in reset once its clock runs
    u_ahb.write(REG_POWER, POWER_CLK_EN);
    clk_cycles(10);
    tile_armed[7:4] = '1;
    clk_cycles(40);
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE);
    clk_cycles(40);
    clamps_closed = 0;
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE | POWER_CLAMP_RELEASE);
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE | POWER_CLAMP_RELEASE | POWER_ROW_ACTIVE);
    clk_cycles(200);

    // the TAP leaves reset and idles
    u_tap.reset_by_tms();
    u_tap.idle(8);
    clk_cycles(100);

    if (u_ahb.errors + u_tap.errors > 0)
      report("bench:", $sformatf("%0d errors in the register port or the TAP", u_ahb.errors + u_tap.errors));
    if (checked < 300)
      report("bench:", $sformatf("only %0d cycles were checked", checked));
    $display("%t xprop: %0d clk cycles checked, %0d unknowns found", $realtime, checked, findings);
    if (findings > 0)
      $error("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

  initial begin
    #200us;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
