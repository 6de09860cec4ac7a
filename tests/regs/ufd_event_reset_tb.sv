`timescale 1ns / 1ps

module ufd_event_reset_tb;

  localparam int WINDOW = ufd_pkg::WINDOW;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DIST = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_POWER = 12'h010;
  localparam logic [11:0] REG_LIMIT = 12'h014;
  localparam logic [11:0] REG_ROUNDS = 12'h018;
  localparam logic [11:0] REG_LATE_COUNT = 12'h01C;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;
  localparam logic [11:0] REG_MAX_CYCLES = 12'h030;

  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_COUNT = 32'h0000_03FE;
  localparam logic [31:0] IRQ_LATE = 32'h0000_0001;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h0000_0002;
  localparam logic [31:0] IRQ_FLUSH_DONE = 32'h0000_0004;
  localparam logic [31:0] IRQ_ALL = 32'h0000_001F;

  // every step takes more than one cycle, so every step is late
  localparam int LIMIT = 1;

  // Core resets take hold from HOLD_FIRST to HOLD_LAST cycles before the
  // overflow interrupt of the trial without reset. ahb_irq follows the end of
  // a step by a clk register and two hclk flip-flops, four to six cycles at
  // the nominal clocks, so the event window is that span widened by two
  // cycles either side.
  localparam int HOLD_FIRST = 11;
  localparam int HOLD_LAST = 1;
  localparam int EVENT_FIRST = 8;
  localparam int EVENT_LAST = 2;

  // a core reset takes hold at the third clk edge after rst_n falls
  localparam int SYNC_EDGES = 3;
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 40;

  localparam longint WATCHDOG_CYCLES = 100_000;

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
  logic tms = 1'b1;
  logic tdi = 1'b0;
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
  longint accept_after [0:ufd_case_pkg::MAX_BEATS-1];
  longint record_after [0:ufd_case_pkg::MAX_RECORDS-1];
  int trials = 0;
  int window_trials = 0;

  function automatic void report(string text);
    $display("%t ERROR event reset: %s: %s", $realtime, trial_name, text);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors + u_checker.errors;
  endfunction

  always @(posedge clk)
    cycles <= cycles + 1;

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Edges are numbered by the source's cycle count, as its acceptance times
  // are. The first edge at which ahb_irq has risen since the beats started.
  bit watch_irq = 0;
  longint irq_edge = -1;
  logic irq_previous = 1'b0;

  always @(posedge clk) begin
    if (watch_irq && irq_edge < 0 && irq_previous === 1'b0 && ahb_irq === 1'b1)
      irq_edge = u_source.cycle;
    irq_previous = ahb_irq;
  end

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

  // switched row up and active, distance 15, every step late, overflow interrupt alone
  task automatic set_up();
    u_ahb.write(REG_POWER, 32'h1);
    clk_cycles(20);
    u_ahb.write(REG_POWER, 32'h3);
    clk_cycles(24);
    u_ahb.write(REG_POWER, 32'h7);
    clk_cycles(8);
    u_ahb.write(REG_POWER, 32'hF);
    wait_idle("ROW_ACTIVE set");
    u_ahb.write(REG_DIST, 32'd15);
    wait_idle("DIST = 15");
    u_ahb.expect_read(REG_DIST, 32'd15, 32'hF, "DIST");
    u_ahb.write(REG_LIMIT, 32'(LIMIT));
    u_ahb.write(REG_IRQ_ENABLE, IRQ_OVERFLOW);
    u_ahb.write(REG_CTRL, 32'h1);
  endtask

  // the segment's beats back to back, from the acceptance of beat 0
  task automatic start_beats(output longint first);
    u_checker.start_segment(0, ufd_case_pkg::records, ufd_case_pkg::distance, ufd_case_pkg::beats,
                            ufd_case_pkg::flush != 0);
    irq_edge = -1;
    watch_irq = 1;
    u_source.start(ufd_case_pkg::beats, 0, 0);
    while (u_source.sent == 0 && cycles < WATCHDOG_CYCLES)
      @(posedge clk);
    first = u_source.accept_cycle[0];
  endtask

  // counters, MAX_CYCLES and IRQ_STATUS at their reset values, and no interrupt with every source enabled
  task automatic check_reset_values(output string seen);
    logic [31:0] rounds;
    logic [31:0] late;
    logic [31:0] overflow;
    logic [31:0] longest;
    logic [31:0] irq;
    int raised;
    u_ahb.expect_read(REG_STATUS, STATUS_IDLE, 32'hFFFF_FFFF, $sformatf("%s: STATUS", trial_name));
    u_ahb.expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: IRQ_ENABLE", trial_name));
    u_ahb.read(REG_ROUNDS, rounds);
    u_ahb.read(REG_LATE_COUNT, late);
    u_ahb.read(REG_OVERFLOW_COUNT, overflow);
    u_ahb.read(REG_MAX_CYCLES, longest);
    u_ahb.read(REG_IRQ_STATUS, irq);
    seen = $sformatf("ROUNDS %0d LATE_COUNT %0d OVERFLOW_COUNT %0d MAX_CYCLES %0d IRQ_STATUS 0x%02h", rounds, late,
                     overflow, longest, irq);
    if (rounds !== 32'h0 || late !== 32'h0 || overflow !== 32'h0 || longest !== 32'h0 || irq !== 32'h0)
      report($sformatf("after the core reset %s, expected all 0", seen));

    u_ahb.write(REG_IRQ_ENABLE, IRQ_ALL);
    raised = 0;
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
      if (ahb_irq !== 1'b0)
        raised++;
    end
    if (raised > 0)
      report($sformatf("ahb_irq is not 0 in %0d of %0d cycles after IRQ_ENABLE = 0x%02h", raised, QUIET_CYCLES, IRQ_ALL));
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // the segment with a flush and no reset: records, counters and the interrupt's time
  task automatic measure(output int irq_after);
    longint first;
    logic [31:0] data;
    int overflow_records;
    int overflow_first;
    int steps;
    trial_name = "trial 0";
    overflow_records = 0;
    overflow_first = -1;
    for (int i = ufd_case_pkg::records - 1; i >= 0; i--)
      if (ufd_case_pkg::model_beats[4*i][8]) begin
        overflow_records++;
        overflow_first = i;
      end
    steps = ufd_case_pkg::beats + (ufd_case_pkg::flush != 0 ? WINDOW - 1 : 0);

    set_up();
    start_beats(first);
    while (!u_source.done())
      @(posedge clk);
    u_ahb.write(REG_CTRL, 32'h3);
    wait_idle("flush");
    clk_cycles(40);
    watch_irq = 0;
    if (!u_checker.complete())
      report($sformatf("%0d records of %0d", u_checker.received, ufd_case_pkg::records));
    if (overflow_records != 3 || u_checker.overflow_since_reset != overflow_records)
      report($sformatf("%0d records carry OVERFLOW, the case holds %0d, expected 3", u_checker.overflow_since_reset,
                       overflow_records));

    u_ahb.expect_read(REG_ROUNDS, 32'(ufd_case_pkg::records), 32'hFFFF_FFFF, "trial 0: ROUNDS");
    u_ahb.expect_read(REG_LATE_COUNT, 32'(steps), 32'hFFFF_FFFF, "trial 0: LATE_COUNT");
    u_ahb.expect_read(REG_OVERFLOW_COUNT, 32'(overflow_records), 32'hFFFF_FFFF, "trial 0: OVERFLOW_COUNT");
    u_ahb.expect_read(REG_IRQ_STATUS, IRQ_LATE | IRQ_OVERFLOW | IRQ_FLUSH_DONE, 32'hFFFF_FFFF, "trial 0: IRQ_STATUS");
    u_ahb.read(REG_MAX_CYCLES, data);
    if (data <= LIMIT || data > 32'hFFFF)
      report($sformatf("MAX_CYCLES reads %0d with every step late against LIMIT %0d", data, LIMIT));

    for (int i = 0; i < ufd_case_pkg::beats; i++)
      accept_after[i] = u_source.accept_cycle[i] - first;
    for (int i = 0; i < u_checker.received; i++)
      record_after[i] = u_checker.done_cycle[i] - first;
    irq_after = irq_edge < 0 ? -1 : int'(irq_edge - first);
    if (irq_after < 0)
      report("ahb_irq did not rise with the overflow source enabled");
    $display("trial 0: no reset, records %0d (OVERFLOW %0d, the first done at +%0d), interrupt at +%0d, MAX_CYCLES %0d",
             u_checker.received, u_checker.overflow_since_reset,
             overflow_first < 0 ? -1 : record_after[overflow_first], irq_after, data);
  endtask

  // a core reset that takes hold at the given edge after beat 0's acceptance
  task automatic reset_at(input int hold, input int irq_after);
    longint first;
    string seen;
    string interrupt;
    string window_note;
    int records;
    int overflow_records;
    trials++;
    trial_name = $sformatf("trial %0d", trials);
    window_note = "";
    if (hold >= irq_after - EVENT_FIRST && hold <= irq_after - EVENT_LAST) begin
      window_note = ", in the window";
      window_trials++;
    end

    set_up();
    start_beats(first);
    do
      @(negedge clk);
    while (u_source.cycle < first + hold - SYNC_EDGES + 1);
    rst_n = 1'b0;
    records = u_checker.received;
    overflow_records = u_checker.overflow_since_reset;
    u_source.abort();
    u_checker.abort();
    watch_irq = 0;

    // the schedule of the trial without reset
    for (int i = 0; i < ufd_case_pkg::beats; i++)
      if (u_source.accept_cycle[i] - first != accept_after[i])
        report($sformatf("beat %0d taken at +%0d, at +%0d without reset", i, u_source.accept_cycle[i] - first,
                         accept_after[i]));
    for (int i = 0; i < records; i++)
      if (u_checker.done_cycle[i] - first != record_after[i])
        report($sformatf("record %0d done at +%0d, at +%0d without reset", i, u_checker.done_cycle[i] - first,
                         record_after[i]));
    clk_cycles(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(8);

    check_reset_values(seen);
    interrupt = "none";
    if (irq_edge >= 0)
      interrupt = $sformatf("at +%0d", irq_edge - first);
    $display("%s: reset holds at +%0d, records before it %0d (OVERFLOW %0d), interrupt %s; %s%s", trial_name, hold,
             records, overflow_records, interrupt, seen, window_note);
  endtask

  initial begin
    string seen;
    int irq_after;
    $timeformat(-9, 1, " ns", 12);
    $display("run event reset, clk period %0.4f ns, WINDOW %0d", clk_period, WINDOW);
    u_checker.late_mode = 1;
    #20ns;
    trst_n = 1'b1;
    #7.3ns;
    hresetn = 1'b1;
    #11.9ns;
    rst_n = 1'b1;
    clk_cycles(8);

    trial_name = "power-up";
    check_reset_values(seen);
    $display("power-up: %s", seen);
    if (!ufd_case_pkg::load("overflow", 0))
      report("segment 0 of case overflow is missing");
    measure(irq_after);

    // a fresh core before every trial
    rst_n = 1'b0;
    u_checker.abort();
    clk_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    clk_cycles(8);
    if (irq_after > 0)
      for (int hold = irq_after - HOLD_FIRST; hold <= irq_after - HOLD_LAST && total_errors() < 20; hold++)
        reset_at(hold, irq_after);
    finish_run();
  end

  function automatic void finish_run();
    $display("event reset: %0d trials, %0d inside the event window, %0d clk cycles, %0d records", trials, window_trials, cycles,
             u_checker.records_total);
    if (total_errors() == 0 && trials == HOLD_FIRST - HOLD_LAST + 1) begin
      $display("BENCH PASS");
    end else begin
      $display("event reset: %0d errors", total_errors());
      $display("BENCH FAIL");
      $error("ufd_event_reset_tb failed");
    end
    $finish;
  endfunction

  // watchdog
  initial begin
    #1ns;
    while (cycles < WATCHDOG_CYCLES)
      clk_cycles(100);
    report($sformatf("watchdog: the run did not end within %0d clk cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
