`timescale 1ns / 1ps

module ufd_bist_start_tb;

  localparam int WINDOW = ufd_pkg::WINDOW;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h02C;

  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_COUNT = 32'h0000_03FE;

  localparam logic [3:0] IR_MBIST_CTRL = 4'h2;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h3;
  localparam logic [3:0] MBIST_START_BOTH = 4'b0111;
  localparam logic [3:0] MBIST_SELECT_BOTH = 4'b0110;

  // The TAP's update register rises at the ninth tck edge of a data shift,
  // ten clk cycles after the eighth, and the engine sees it through two clk
  // flip-flops. The beat is offered from OFFER_FIRST to OFFER_LAST cycles
  // around the rise, a span that holds the start's acceptance with at least
  // six cycles either side.
  localparam int UPDATE_EDGE = 9;
  localparam int OFFER_BASE = 10;
  localparam int OFFER_FIRST = -8;
  localparam int OFFER_LAST = 10;

  localparam int RUN_WAIT_CYCLES = 9_000;
  localparam int RECORD_WAIT_CYCLES = 3_000;
  localparam longint WATCHDOG_CYCLES = 400_000;

  // clocks
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
  end

  initial begin
    #0.37ns;
    forever #(clk_period / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    #0.91ns;
    forever #1.25ns hclk = ~hclk;
  end

  initial begin
    #3.33ns;
    forever #5ns tck = ~tck;
  end

  // resets
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // ports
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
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

  ufd_correction_checker u_checker (
    .clk(clk),
    .rst_n(rst_n),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last)
  );

  int errors = 0;
  longint cycles = 0;
  string trial_name = "";
  int trials = 0;
  int dropped_starts = 0;

  function automatic void report(string text);
    $display("%t ERROR bist start: %s: %s", $realtime, trial_name, text);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors + u_tap.errors + u_checker.errors;
  endfunction

  always @(posedge clk)
    cycles <= cycles + 1;

  // beats taken at the port
  int beats_taken = 0;

  always @(posedge clk)
    if (rst_n && syn_valid && syn_ready)
      beats_taken++;

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_idle(input string name);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      clk_cycles(32);
      u_ahb.read(REG_STATUS, status);
      polls++;
    end while ((status & (STATUS_IDLE | STATUS_COUNT)) !== STATUS_IDLE && polls < 100);
    if ((status & (STATUS_IDLE | STATUS_COUNT)) !== STATUS_IDLE)
      report($sformatf("STATUS reads 0x%08h after %0d polls, waiting for IDLE with COUNT 0 (%s)", status, polls, name));
  endtask

  task automatic write_mbist_ctrl(input logic [3:0] value);
    logic [63:0] captured;
    u_tap.expect_ir_capture(IR_MBIST_CTRL);
    u_tap.shift_dr(4, 64'(value), captured);
  endtask

  // MBIST_STATUS: [0] busy, [1] done, [2] pass rbuf, [3] fail rbuf, [4] pass clog, [5] fail clog
  task automatic read_mbist_status(output logic [7:0] status);
    logic [63:0] captured;
    u_tap.expect_ir_capture(IR_MBIST_STATUS);
    u_tap.shift_dr(8, 64'd0, captured);
    status = captured[7:0];
  endtask

  // the run's end, or none within RUN_WAIT_CYCLES
  task automatic wait_run(output bit ran);
    logic [7:0] status;
    longint started;
    started = cycles;
    do begin
      u_tap.idle(40);
      read_mbist_status(status);
    end while (status[1] !== 1'b1 && cycles < started + RUN_WAIT_CYCLES);
    ran = status[1] === 1'b1;
    if (ran && status[5:0] !== 6'b010110)
      report($sformatf("MBIST_STATUS reads %b after the run", status));
  endtask

  // a start with the second beat offered at the given cycle
  task automatic start_with_beat(input int offer);
    logic [63:0] captured;
    u_tap.expect_ir_capture(IR_MBIST_CTRL);
    @(posedge tck);
    fork
      u_tap.shift_dr(4, 64'(MBIST_START_BOTH), captured);
      begin
        repeat (UPDATE_EDGE - 1)
          @(posedge tck);
        clk_cycles(OFFER_BASE + offer);
        u_source.count = 2;
        u_source.running = 1;
      end
    join
  endtask

  task automatic trial(input int offer);
    bit ran;
    longint waited;
    trial_name = $sformatf("offer %0d", offer);
    trials++;

    // fresh core and TAP
    u_source.abort();
    clk_cycles(2);
    rst_n = 1'b0;
    u_checker.abort();
    u_tap.reset_by_tms();
    clk_cycles(12);
    rst_n = 1'b1;
    clk_cycles(8);
    beats_taken = 0;
    u_ahb.write(REG_BIST_CTRL, 32'h1);
    u_ahb.write(REG_CTRL, 32'h1);

    // one round decoded, queue and log empty
    if (!ufd_case_pkg::load("bist_start", 0))
      report("case bist_start is missing");
    u_checker.start_segment(0, ufd_case_pkg::records, ufd_case_pkg::distance, ufd_case_pkg::beats,
                            ufd_case_pkg::flush != 0);
    u_source.start(1, 0, 0);
    while (!u_source.done())
      clk_cycles(1);
    wait_idle("first round decoded");

    // the start against the second beat
    start_with_beat(offer);
    wait_run(ran);
    write_mbist_ctrl(MBIST_SELECT_BOTH);
    if (!ran) begin
      dropped_starts++;
      if (beats_taken != 2)
        report($sformatf("the start was dropped with %0d beats taken", beats_taken));
      wait_idle("second round decoded after a dropped start");
      write_mbist_ctrl(MBIST_START_BOTH);
      wait_run(ran);
      if (!ran)
        report("a second start with the decoder idle did not run");
      write_mbist_ctrl(MBIST_SELECT_BOTH);
    end

    // the beat waits for the port if the run held it off
    waited = 0;
    while (!u_source.done() && waited < 1000) begin
      clk_cycles(1);
      waited++;
    end
    if (!u_source.done())
      report("the second beat was not taken after the run");
    wait_idle("after the run");

    // flush and records
    u_ahb.write(REG_CTRL, 32'h3);
    waited = 0;
    while (u_checker.received < beats_taken && waited < RECORD_WAIT_CYCLES) begin
      clk_cycles(10);
      waited += 10;
    end
    wait_idle("after the flush");
    clk_cycles(40);
    if (u_checker.received != beats_taken)
      report($sformatf("%0d records for %0d beats taken", u_checker.received, beats_taken));
  endtask

  function automatic void finish_run();
    $display("bist start: %0d trials, %0d clk cycles, %0d records, %0d starts dropped", trials, cycles,
             u_checker.records_total, dropped_starts);
    if (total_errors() == 0 && trials == OFFER_LAST - OFFER_FIRST + 1) begin
      $display("BENCH PASS");
    end else begin
      $display("bist start: %0d errors", total_errors());
      $display("BENCH FAIL");
      $error("ufd_bist_start_tb failed");
    end
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 12);
    $display("run bist start, clk period %0.4f ns, WINDOW %0d", clk_period, WINDOW);
    u_checker.late_mode = 0;
    #20ns;
    trst_n = 1'b1;
    #7.3ns;
    hresetn = 1'b1;
    #11.9ns;
    rst_n = 1'b1;
    clk_cycles(8);
    for (int offer = OFFER_FIRST; offer <= OFFER_LAST && total_errors() < 20; offer++)
      trial(offer);
    finish_run();
  end

  // watchdog
  initial begin
    #1ns;
    while (cycles < WATCHDOG_CYCLES)
      clk_cycles(100);
    report($sformatf("watchdog: the run did not end within %0d clk cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
