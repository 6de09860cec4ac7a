`timescale 1ns / 1ps

module ufd_swoff_tb;

  localparam int REPORT_LIMIT = 5;
  localparam string CASE_NAME = "d9";

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DIST = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_POWER = 12'h010;
  localparam logic [11:0] REG_ROUNDS = 12'h018;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_FLUSH = 32'h2;
  localparam int STATUS_PROTOCOL_ERROR = 15;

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;

  // set once every reset has acted
  logic armed = 1'b0;

  logic syn_valid;
  logic syn_ready;
  logic [127:0] syn_data;
  logic cor_valid;
  logic cor_ready;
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

  ufd_syndrome_source u_source (
    .clk(clk),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data)
  );

  // the checker sees beats only once the reset has acted
  ufd_correction_checker u_checker (
    .clk(clk),
    .rst_n(rst_n),
    .cor_valid(cor_valid && armed),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last)
  );

  // The switched row is off. Its outputs read zero until the core reset has
  // acted, which leaves the always-on flip-flops at their random power-up
  // levels, and are unknown from then to the end of the run.
  `define UFD_SWITCHED_OFF(k) \
    initial begin \
      `UFD_FORCE_OUTPUTS(k, '0) \
      wait (armed); \
      `UFD_FORCE_OUTPUTS(k, 'x) \
    end

  `UFD_SWITCHED_OFF(4)
  `UFD_SWITCHED_OFF(5)
  `UFD_SWITCHED_OFF(6)
  `UFD_SWITCHED_OFF(7)

  // checks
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

  always @(negedge clk) begin
    if (armed) begin
      checked++;
      if ($isunknown({syn_ready, cor_valid, cor_last}))
        report("core:", $sformatf("syn_ready %b cor_valid %b cor_last %b", syn_ready, cor_valid, cor_last));
      if (cor_valid === 1'b1 && $isunknown(cor_data))
        report("core:", "cor_data is unknown while cor_valid is high");
      if (scan_out[15:8] !== '0)
        report("clamps:", $sformatf("scan outputs of the switched row read %b", scan_out[15:8]));
    end
  end

  always @(negedge hclk) begin
    if (armed && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
      report("ahb:", $sformatf("ahb_hreadyout %b ahb_hresp %b ahb_irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
  end

  always @(posedge tck) begin
    if (armed && $isunknown(tdo))
      report("tap:", $sformatf("tdo %b", tdo));
  end

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic check_idle_registers();
    logic [31:0] status;
    u_ahb.read(REG_STATUS, status);
    if (status[STATUS_PROTOCOL_ERROR] !== 1'b0)
      report("registers:", $sformatf("STATUS.PROTOCOL_ERROR reads %b", status[STATUS_PROTOCOL_ERROR]));
    u_ahb.expect_read(REG_ROUNDS, ufd_case_pkg::records, 32'hFFFF_FFFF, "ROUNDS");
  endtask

  // The flip-flop watch is armed once every reset has acted, while the
  // resets are still held, and stays armed to the end.
  initial begin
    logic [31:0] ctrl;
    bit flop_cells;
    flop_cells = !$test$plusargs("rtl");

    if (!ufd_case_pkg::load(CASE_NAME, 0) || ufd_case_pkg::distance != 9 || ufd_case_pkg::row_active != 0
        || ufd_case_pkg::segment_exists(CASE_NAME, 1)) begin
      $error("SWOFF FAIL: tests/cases/%s is not one segment at d = 9 with the switched row off", CASE_NAME);
      $finish;
    end

    #0.2ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    clk_cycles(120);
    armed = 1;
    ufd_flop_watch_pkg::armed = 1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    clk_cycles(40);

    u_ahb.write(REG_DIST, 32'd9);
    u_ahb.expect_read(REG_DIST, 32'd9, 32'hF, "DIST");
    u_ahb.expect_read(REG_POWER, 32'h0, 32'hF, "POWER");
    u_ahb.write(REG_CTRL, CTRL_ENABLE);

    u_checker.late_mode = 2;
    u_checker.start_segment(0, ufd_case_pkg::records, ufd_case_pkg::distance, ufd_case_pkg::beats,
                            ufd_case_pkg::flush != 0);
    u_source.start(ufd_case_pkg::beats, 0, 0);
    while (!u_source.done())
      @(posedge clk);
    if (ufd_case_pkg::flush != 0) begin
      u_ahb.write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
      do begin
        clk_cycles(64);
        u_ahb.read(REG_CTRL, ctrl);
      end while (ctrl[1] !== 1'b0);
    end
    while (!u_checker.complete())
      @(posedge clk);
    clk_cycles(100);
    check_idle_registers();

    if (u_checker.errors + u_ahb.errors > 0 || u_checker.received != ufd_case_pkg::records)
      report("decode:", $sformatf("%0d record errors, %0d of %0d records, %0d register errors", u_checker.errors,
                                  u_checker.received, ufd_case_pkg::records, u_ahb.errors));
    if (flop_cells && ufd_flop_watch_pkg::watched == 0)
      report("bench:", "no flip-flop cell is watched: this is no netlist");
    -> ufd_flop_watch_pkg::tally;
    #1ps;
    $display("%t swoff: %0d records of %s compared, %0d clk cycles", $realtime, u_checker.received,
             ufd_case_pkg::folder, checked);
    $display("%t swoff: %0d always-on flip-flops watched, %0d of them not clocked since the reset, %0d switched left out",
             $realtime, ufd_flop_watch_pkg::watched, ufd_flop_watch_pkg::never_clocked, ufd_flop_watch_pkg::skipped);
    $display("%t swoff: %0d unknown outputs, %0d unknown samples in %0d always-on flip-flops", $realtime, findings,
             ufd_flop_watch_pkg::unknown, ufd_flop_watch_pkg::flops_unknown);
    if (findings + ufd_flop_watch_pkg::unknown > 0)
      $error("SWOFF FAIL");
    else
      $display("SWOFF PASS");
    $finish;
  end

  // a run that has gone unknown ends early
  always @(negedge clk) begin
    if (ufd_flop_watch_pkg::unknown > 100000) begin
      $display("swoff: %0d unknown samples in %0d always-on flip-flops", ufd_flop_watch_pkg::unknown,
               ufd_flop_watch_pkg::flops_unknown);
      $error("SWOFF FAIL: unknowns spread");
      $finish;
    end
  end

  initial begin
    #50us;
    $error("SWOFF FAIL: watchdog, %0d of %0d records received", u_checker.received, ufd_case_pkg::records);
    $finish;
  end

endmodule
