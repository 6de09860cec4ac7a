`timescale 1ns / 1ps

module ufd_tb;

  localparam int WINDOW = ufd_pkg::WINDOW;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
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
  localparam logic [11:0] REG_BIST_CTRL = 12'h02C;
  localparam logic [11:0] REG_MAX_CYCLES = 12'h030;
  localparam logic [11:0] REG_RBUF_ADDR = 12'h040;
  localparam logic [11:0] REG_RBUF_DATA0 = 12'h044;

  // one round of 1.0 us, and the shortest stall of the queue_stall run
  localparam int ROUND_CYCLES = 900;
  localparam int STALL_ROUNDS = 20;

  localparam logic [31:0] ID_VALUE = 32'h1F5D_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F5D_A001;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_FLUSH = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  localparam logic [31:0] POWER_CLK_EN = 32'h1;
  localparam logic [31:0] POWER_RESET_RELEASE = 32'h2;
  localparam logic [31:0] POWER_CLAMP_RELEASE = 32'h4;
  localparam logic [31:0] POWER_ROW_ACTIVE = 32'h8;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CLOG_FULL = 10;
  localparam int STATUS_ROW_ON = 11;
  localparam int STATUS_BIST_BUSY = 12;
  localparam int STATUS_BIST_PASS = 13;
  localparam int STATUS_BIST_FAIL = 14;
  localparam int STATUS_PROTOCOL_ERROR = 15;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h2;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h3;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // clocks
  real clk_period = 1.1111;
  real hclk_period = 2.5;
  real tck_period = 10.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit clk_run = 1;
  bit tck_run = 1;

  // resets
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b1;

  // trst_n falls just after time 0, before any clock edge, so that the
  // asynchronous reset of the TAP sees an edge as it would at power-up
  initial #0.5ns trst_n = 1'b0;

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

  // run state
  string test_name;
  int errors = 0;
  int stamp_next = 0;
  int dist_now = 9;
  bit row_on = 0;
  bit clamped = 1;
  bit enabled = 0;
  int worst_round = -1;
  int measured_rounds = 0;
  longint latency_sum = 0;
  int core_reset_cycles = 0;

  initial begin
    string case_root;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.1111;
    if ($value$plusargs("cases=%s", case_root))
      ufd_case_pkg::root = case_root;
  end

  // odd phase offsets keep the three clocks from sharing edges
  initial begin
    #0.37ns;
    forever begin
      #(clk_period / 2.0 * 1ns);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  initial begin
    #0.91ns;
    forever #(hclk_period / 2.0 * 1ns) hclk = ~hclk;
  end

  initial begin
    #3.33ns;
    forever begin
      #(tck_period / 2.0 * 1ns);
      if (tck_run || tck)
        tck = ~tck;
    end
  end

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

  function automatic void report(string text);
    $display("%t ERROR %s: %s", $realtime, test_name, text);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors + u_tap.errors + u_checker.errors;
  endfunction

  // ingress must refuse beats while the core is held in reset
  always @(posedge clk) begin
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 4 && syn_ready)
      report("syn_ready is high while rst_n is held low");
  end

  // the switched row's scan outputs pass through its clamps
  bit core_reset_seen = 0;

  always @(posedge clk) begin
    if (core_reset_cycles > 4)
      core_reset_seen = 1;
    if (core_reset_seen && clamped && !test_mode && scan_out[15:8] !== 8'h00)
      report($sformatf("clamped scan outputs of tiles 4..7 read %02h", scan_out[15:8]));
  end

  // longest time with syn_ready low while decoding is enabled, sampled
  // between edges so that the count does not depend on the order of events
  longint clk_count = 0;
  longint ready_low = 0;
  longint ready_low_longest = 0;

  always @(negedge clk) begin
    clk_count++;
    if (rst_n && enabled && !syn_ready)
      ready_low++;
    else
      ready_low = 0;
    if (ready_low > ready_low_longest)
      ready_low_longest = ready_low;
  end

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // register helpers
  task automatic read_status(output logic [31:0] status);
    u_ahb.read(REG_STATUS, status);
  endtask

  // with decoding off the queue keeps its rounds and only IDLE counts
  task automatic wait_idle();
    logic [31:0] status;
    forever begin
      read_status(status);
      if (status[STATUS_IDLE] && (status[9:1] == 0 || !enabled))
        break;
      clk_cycles(64);
    end
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    u_ahb.write(REG_CTRL, value);
  endtask

  task automatic power_up();
    logic [31:0] status;
    u_ahb.write(REG_POWER, POWER_CLK_EN);
    clk_cycles(20);
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE);
    // the clamps may open before the write's data phase ends
    clamped = 0;
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE | POWER_CLAMP_RELEASE);
    clk_cycles(8);
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE | POWER_CLAMP_RELEASE | POWER_ROW_ACTIVE);
    u_ahb.expect_read(REG_POWER, 32'hF, 32'hFFFF_FFFF, "POWER after power-up");
    read_status(status);
    if (!status[STATUS_ROW_ON])
      report("STATUS.ROW_ON is clear after the power-up sequence");
    row_on = 1;
  endtask

  // POWER = 0x7 in one write, then ROW_ACTIVE within the row's 16 reset cycles, which must be refused.
  // clk stops while the second write crosses, so that it lands a few clk cycles after the first.
  task automatic power_up_at_once();
    logic [31:0] status;
    clamped = 0;
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE | POWER_CLAMP_RELEASE);
    clk_run = 0;
    fork
      u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE | POWER_CLAMP_RELEASE | POWER_ROW_ACTIVE);
      begin
        repeat (3)
          @(posedge hclk);
        clk_run = 1;
      end
    join
    u_ahb.expect_read(REG_POWER, 32'h7, 32'hFFFF_FFFF, "POWER.ROW_ACTIVE written within 16 row clocks of ROW_CLK_EN");
    clk_cycles(24);
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE | POWER_CLAMP_RELEASE | POWER_ROW_ACTIVE);
    u_ahb.expect_read(REG_POWER, 32'hF, 32'hFFFF_FFFF, "POWER.ROW_ACTIVE after the row's reset");
    read_status(status);
    if (!status[STATUS_ROW_ON])
      report("STATUS.ROW_ON is clear after POWER = 0x7 and ROW_ACTIVE");
    row_on = 1;
  endtask

  task automatic power_down();
    logic [31:0] status;
    wait_idle();
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE | POWER_CLAMP_RELEASE);
    read_status(status);
    if (status[STATUS_ROW_ON])
      report("STATUS.ROW_ON is set after ROW_ACTIVE was cleared");
    u_ahb.write(REG_POWER, POWER_CLK_EN | POWER_RESET_RELEASE);
    clk_cycles(8);
    clamped = 1;
    u_ahb.write(REG_POWER, POWER_CLK_EN);
    u_ahb.write(REG_POWER, 32'h0);
    u_ahb.expect_read(REG_POWER, 32'h0, 32'hFFFF_FFFF, "POWER after power-down");
    row_on = 0;
  endtask

  // distance, switched row and an empty window with the first-round flag set;
  // a change of distance clears the window by itself
  task automatic configure(input int distance, input bit row_active, input bit fresh);
    bit change;
    wait_idle();
    if (row_active && !row_on)
      power_up();
    change = distance != dist_now;
    u_ahb.write(REG_DIST, distance);
    dist_now = distance;
    u_ahb.expect_read(REG_DIST, distance, 32'hFFFF_FFFF, "DIST");
    if (!change && !fresh)
      write_ctrl((enabled ? CTRL_ENABLE : 0) | CTRL_CLEAR);
    if (!row_active && row_on)
      power_down();
    if (!enabled) begin
      write_ctrl(CTRL_ENABLE);
      enabled = 1;
    end
  endtask

  task automatic wait_flush();
    logic [31:0] ctrl;
    write_ctrl(CTRL_ENABLE | CTRL_FLUSH);
    do begin
      clk_cycles(64);
      u_ahb.read(REG_CTRL, ctrl);
    end while (ctrl[1]);
  endtask

  task automatic wait_records();
    while (!u_checker.complete())
      @(posedge clk);
  endtask

  // worst round from beat accepted to the last beat of the record that its
  // decode emits, counted only where every earlier decode had finished
  task automatic measure_rounds(input int beats);
    int latency;
    for (int t = WINDOW; t < beats; t++) begin
      if (u_checker.done_cycle[t - WINDOW] < u_source.accept_cycle[t]) begin
        latency = int'(u_checker.done_cycle[t - (WINDOW - 1)] - u_source.accept_cycle[t]);
        measured_rounds++;
        latency_sum += longint'(latency);
        if (latency > worst_round)
          worst_round = latency;
      end
    end
  endtask

  function automatic bit load_case(input string name, input int segment);
    if (!ufd_case_pkg::load(name, segment)) begin
      report($sformatf("case %s segment %0d cannot be read", name, segment));
      return 0;
    end
    if (ufd_case_pkg::records != (ufd_case_pkg::flush != 0 ? ufd_case_pkg::beats
                                  : (ufd_case_pkg::beats > WINDOW - 1 ? ufd_case_pkg::beats - (WINDOW - 1) : 0)))
      report($sformatf("%s holds %0d records for %0d beats at WINDOW %0d", ufd_case_pkg::folder,
                       ufd_case_pkg::records, ufd_case_pkg::beats, WINDOW));
    return 1;
  endfunction

  task automatic expect_segment();
    u_checker.start_segment(stamp_next, ufd_case_pkg::records, ufd_case_pkg::distance,
                            ufd_case_pkg::beats, ufd_case_pkg::flush != 0);
  endtask

  // the loaded segment after its beats have started: flush, collect
  task automatic finish_segment(input bit measure);
    while (!u_source.done())
      @(posedge clk);
    stamp_next = (stamp_next + ufd_case_pkg::beats) % 256;
    if (ufd_case_pkg::flush != 0)
      wait_flush();
    wait_records();
    if (measure)
      measure_rounds(ufd_case_pkg::beats);
    $display("%t %s: %0d beats, %0d records checked", $realtime, ufd_case_pkg::folder,
             ufd_case_pkg::beats, ufd_case_pkg::records);
  endtask

  // one segment of a case: load, configure, send, flush, collect
  task automatic run_segment(input string name, input int segment, input int interval, input int gaps,
                             input bit fresh, input bit measure);
    if (!load_case(name, segment))
      return;
    configure(ufd_case_pkg::distance, ufd_case_pkg::row_active != 0, fresh);
    expect_segment();
    u_source.start(ufd_case_pkg::beats, interval, gaps);
    finish_segment(measure);
  endtask

  task automatic run_case(input string name, input int interval, input int gaps);
    int segment;
    segment = 0;
    if (!ufd_case_pkg::segment_exists(name, 0))
      report($sformatf("case %s has no segment 0", name));
    while (ufd_case_pkg::segment_exists(name, segment)) begin
      run_segment(name, segment, interval, gaps, 0, 0);
      segment++;
    end
  endtask

  // counters agree with the records seen since the last core reset
  task automatic check_counters(input bit late_free);
    logic [31:0] status;
    logic [31:0] data;
    wait_idle();
    u_ahb.expect_read(REG_ROUNDS, u_checker.records_since_reset, 32'hFFFF_FFFF, "ROUNDS");
    if (late_free)
      u_ahb.expect_read(REG_LATE_COUNT, 32'h0, 32'hFFFF_FFFF, "LATE_COUNT");
    u_ahb.read(REG_LATE_COUNT, data);
    if (data < u_checker.late_since_reset)
      report($sformatf("LATE_COUNT reads %0d below the %0d records flagged LATE", data, u_checker.late_since_reset));
    u_ahb.read(REG_OVERFLOW_COUNT, data);
    if (data < u_checker.overflow_since_reset)
      report($sformatf("OVERFLOW_COUNT reads %0d below the %0d records flagged OVERFLOW", data,
                       u_checker.overflow_since_reset));
    read_status(status);
    if (status[STATUS_PROTOCOL_ERROR])
      report("STATUS.PROTOCOL_ERROR is set");
    $display("%t counters: %0d records since reset, %0d flagged LATE, %0d flagged OVERFLOW", $realtime,
             u_checker.records_since_reset, u_checker.late_since_reset, u_checker.overflow_since_reset);
  endtask

  // ahb_irq is registered in clk and synchronized in hclk
  task automatic settle_irq();
    repeat (8)
      @(posedge hclk);
  endtask

  task automatic start_up();
    #20ns;
    trst_n = 1'b1;
    #7.3ns;
    hresetn = 1'b1;
    #11.9ns;
    rst_n = 1'b1;
    clk_cycles(8);
  endtask

  // runs

  task automatic run_dense_workload();
    int interval;
    logic [31:0] data;
    interval = int'(1000.0 / clk_period);
    start_up();
    u_checker.late_mode = 0;
    run_segment("dense", 0, interval, 0, 1, 1);
    check_counters(1);
    u_ahb.read(REG_MAX_CYCLES, data);
    if (measured_rounds == 0)
      report("no round of the dense workload could be measured");
    else
      $display("dense workload: %0d rounds measured, mean %0d cycles, worst %0d cycles, MAX_CYCLES %0d, most iterations %0d",
               measured_rounds, int'(latency_sum / longint'(measured_rounds)), worst_round, data,
               u_checker.max_iterations);
    $display("FIGURE round_cycles %0d", worst_round);
  endtask

  task automatic run_d9_swoff();
    start_up();
    power_up();
    u_ahb.write(REG_DIST, 32'd9);
    dist_now = 9;
    power_down();
    u_checker.ready_mode = 1;
    u_checker.ready_percent = 80;
    run_case("d9", 0, 20);
    run_case("east_boundary", 0, 0);
    check_counters(0);
  endtask

  task automatic run_directed();
    start_up();
    u_ahb.write(REG_IRQ_ENABLE, 32'h1F);
    run_case("three_pieces", 0, 0);
    run_case("boundary_root", 0, 0);
    run_case("west_chain", 0, 0);
    run_case("row_edges", 0, 0);
    run_case("lone_event", 0, 0);
    run_case("newest_measurement", 0, 0);
    run_case("edge_sweep", 0, 0);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h0, 32'h2, "IRQ_STATUS before the overflow case");
    u_ahb.write(REG_IRQ_STATUS, 32'h1F);
    settle_irq();
    if (ahb_irq)
      report("ahb_irq is high with IRQ_STATUS cleared");
    run_case("overflow", 0, 0);
    check_counters(0);

    // every overflowed step of this case commits a record
    if (u_checker.overflow_since_reset == 0)
      report("the overflow case produced no record flagged OVERFLOW");
    u_ahb.expect_read(REG_OVERFLOW_COUNT, u_checker.overflow_since_reset, 32'hFFFF_FFFF, "OVERFLOW_COUNT");
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after the overflow case");
    settle_irq();
    if (!ahb_irq)
      report("ahb_irq is low with the overflow interrupt pending and enabled");
  endtask

  // The queue fills with decoding off, then the correction log fills with
  // cor_ready still low, and the 270 rounds wrap the round buffer. LIMIT is
  // at its largest so that the rounds held in the queue are not late.
  task automatic run_backpressure();
    logic [31:0] status;
    logic [31:0] late_before;
    logic [31:0] late_after;
    int steps;
    start_up();
    u_ahb.write(REG_LIMIT, 32'hFFFF);
    u_checker.late_mode = 0;
    u_checker.ready_mode = 2;
    if (!load_case("stamp_wrap", 0))
      return;
    configure(ufd_case_pkg::distance, ufd_case_pkg::row_active != 0, 1);
    write_ctrl(32'h0);
    enabled = 0;
    expect_segment();
    u_source.start(ufd_case_pkg::beats, 0, 0);
    while (u_source.sent < 256)
      @(posedge clk);
    clk_cycles(50);
    if (syn_ready !== 1'b0 || u_source.sent != 256)
      report($sformatf("%0d beats taken with decoding off, syn_ready %0d", u_source.sent, syn_ready));
    read_status(status);
    if (status[9:1] != 256)
      report($sformatf("queue count reads %0d with 256 rounds queued", status[9:1]));
    $display("%t queue full after %0d beats", $realtime, u_source.sent);

    write_ctrl(CTRL_ENABLE);
    enabled = 1;
    do begin
      clk_cycles(200);
      read_status(status);
    end while (!status[STATUS_CLOG_FULL]);
    clk_cycles(500);
    read_status(status);
    if (!status[STATUS_CLOG_FULL] || u_checker.received != 0)
      report("the correction log does not hold with cor_ready low");
    $display("%t correction log full, %0d beats taken, %0d rounds queued", $realtime, u_source.sent, status[9:1]);
    u_checker.ready_mode = 0;
    finish_segment(0);
    check_counters(1);

    // every step is late under a limit of one cycle
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    u_ahb.read(REG_LATE_COUNT, late_before);
    u_ahb.write(REG_LIMIT, 32'd1);
    u_checker.late_mode = 1;
    run_case("d9", 0, 0);
    u_checker.late_mode = 2;
    u_ahb.write(REG_LIMIT, 32'd900);
    wait_idle();
    u_ahb.read(REG_LATE_COUNT, late_after);
    steps = ufd_case_pkg::beats + (ufd_case_pkg::flush != 0 ? WINDOW - 1 : 0);
    if (late_after - late_before != steps)
      report($sformatf("LATE_COUNT rose by %0d over %0d steps under a LIMIT of 1", late_after - late_before, steps));
    check_counters(0);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after late rounds");
    settle_irq();
    if (!ahb_irq)
      report("ahb_irq is low with the late interrupt pending and enabled");
    u_ahb.write(REG_IRQ_STATUS, 32'h1);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS after clearing the late bit");
    settle_irq();
    if (ahb_irq)
      report("ahb_irq is high after the late bit was cleared");
  endtask

  // Rounds arrive at the round rate with cor_ready held low and decoding
  // enabled, so the correction log fills and then the queue. syn_ready must
  // stay low while the egress is held, then everything drains. LIMIT is one
  // round, its reset value.
  task automatic run_queue_stall();
    logic [31:0] status;
    logic [31:0] data;
    int hold_rounds;
    int limit;
    int taken;
    int started;
    int first_timed;
    longint held_from;
    longint timed_by;
    longint released;
    longint shortest_count;
    if (!$value$plusargs("stall_rounds=%d", hold_rounds))
      hold_rounds = STALL_ROUNDS;
    if (!$value$plusargs("limit=%d", limit))
      limit = ROUND_CYCLES;
    start_up();
    u_ahb.write(REG_LIMIT, limit);
    u_checker.ready_mode = 2;
    u_checker.late_mode = 3;
    if (!load_case("queue_stall", 0))
      return;
    configure(ufd_case_pkg::distance, ufd_case_pkg::row_active != 0, 1);
    expect_segment();
    foreach (u_checker.late_rule[i])
      u_checker.late_rule[i] = 0;
    u_source.start(ufd_case_pkg::beats, ROUND_CYCLES, 0);

    // the log fills first, and the queue then takes rounds until syn_ready falls
    while (syn_ready && !u_source.done())
      @(posedge clk);
    if (u_source.done()) begin
      report($sformatf("all %0d beats were taken before the queue was full", u_source.sent));
      u_checker.ready_mode = 0;
      finish_segment(0);
      return;
    end
    held_from = clk_count;
    taken = u_source.sent;
    read_status(status);
    timed_by = clk_count;
    started = taken - int'(status[9:1]);
    $display("%t syn_ready low: %0d beats taken, %0d rounds queued, %0d steps started, correction log full %0d",
             $realtime, taken, status[9:1], started, status[STATUS_CLOG_FULL]);
    if (status[9:1] != 256)
      report($sformatf("queue count reads %0d when syn_ready falls, expected 256", status[9:1]));
    if (!status[STATUS_CLOG_FULL])
      report("STATUS.CLOG_FULL is clear when the queue is full with cor_ready low");
    if (started < WINDOW - 1 + 64)
      report($sformatf("%0d steps started before the stall, fewer than the log's 64 records need", started));

    // The four oldest waiting rounds are timed through the stall, so their
    // steps must end LATE. Later rounds start their count after the release
    // and may or may not run over.
    first_timed = started > WINDOW - 1 ? started - (WINDOW - 1) : 0;
    for (int i = first_timed; i < ufd_case_pkg::records; i++)
      u_checker.late_rule[i] = i < first_timed + 4 ? 1 : 2;
    $display("%t records 0 to %0d must be on time, %0d to %0d LATE", $realtime, first_timed - 1, first_timed,
             first_timed + 3);

    // nothing moves while the egress is held
    while (clk_count - held_from < longint'(hold_rounds) * ROUND_CYCLES) begin
      clk_cycles(ROUND_CYCLES / 2);
      read_status(status);
      if (status[9:1] != 256 || !status[STATUS_CLOG_FULL] || u_source.sent != taken || u_checker.received != 0)
        report($sformatf("during the stall: queue %0d, log full %0d, %0d beats taken, %0d records", status[9:1],
                         status[STATUS_CLOG_FULL], u_source.sent, u_checker.received));
    end
    u_ahb.expect_read(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL during the stall");
    if (syn_valid !== 1'b1)
      report("the source offers no beat at the end of the stall");
    u_ahb.expect_read(REG_LATE_COUNT, 32'h0, 32'hFFFF_FFFF, "LATE_COUNT before the release");
    released = clk_count;
    u_checker.ready_percent = 90;
    u_checker.ready_mode = 1;
    $display("%t cor_ready released after %0d cycles with syn_ready low", $realtime, released - held_from);
    finish_segment(0);

    // the stall, the counters and the longest step
    $display("%t syn_ready low for at most %0d cycles (%0d rounds) with ENABLE set", $realtime, ready_low_longest,
             ready_low_longest / ROUND_CYCLES);
    if (ready_low_longest < longint'(STALL_ROUNDS) * ROUND_CYCLES)
      report($sformatf("syn_ready was low for at most %0d cycles, fewer than %0d rounds", ready_low_longest,
                       STALL_ROUNDS));
    check_counters(0);

    // every step after the first WINDOW-1 writes a record
    u_ahb.expect_read(REG_LATE_COUNT, u_checker.late_since_reset, 32'hFFFF_FFFF, "LATE_COUNT against LATE records");
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after the stall");
    shortest_count = released - timed_by;
    if (shortest_count > 65535)
      shortest_count = 65535;
    u_ahb.read(REG_MAX_CYCLES, data);
    $display("%t MAX_CYCLES %0d, at least %0d expected", $realtime, data, shortest_count);
    if (longint'(data) < shortest_count || data > 32'hFFFF)
      report($sformatf("MAX_CYCLES reads %0d after a stall of %0d cycles", data, shortest_count));
  endtask

  task automatic run_stamp_wrap();
    start_up();
    u_checker.ready_mode = 1;
    u_checker.ready_percent = 90;
    run_case("stamp_wrap", 0, 10);
    check_counters(0);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic error;
    logic aborted;
    int edges;
    start_up();
    u_ahb.write(REG_LIMIT, 32'd1234);
    u_ahb.write(REG_IRQ_ENABLE, 32'h4);
    wait_flush();
    settle_irq();
    if (!ahb_irq)
      report("ahb_irq is low with the flush interrupt pending and enabled");

    // core reset while rounds are queued and decoding
    if (!load_case("dense", 0))
      return;
    configure(ufd_case_pkg::distance, ufd_case_pkg::row_active != 0, 1);
    expect_segment();
    u_source.start(ufd_case_pkg::beats, 0, 0);
    while (u_checker.received < 3)
      @(posedge clk);
    clk_cycles(17);
    #0.23ns;
    rst_n = 1'b0;
    u_source.abort();
    u_checker.abort();
    $display("%t rst_n falls with %0d beats taken and %0d records received", $realtime, u_source.sent,
             u_checker.records_total);
    row_on = 0;
    enabled = 0;
    dist_now = 9;
    stamp_next = 0;

    // registers answer ERROR while the core is in reset, and the interrupt falls
    clk_cycles(6);
    clamped = 1;
    u_ahb.expect_error(1'b0, REG_STATUS, "STATUS read during the core reset");
    u_ahb.expect_error(1'b1, REG_LIMIT, "LIMIT write during the core reset");
    settle_irq();
    if (ahb_irq)
      report("ahb_irq is high during the core reset");

    // the fresh segment's first beat is offered before rst_n rises
    if (!load_case("first_round", 1))
      return;
    u_source.start(ufd_case_pkg::beats, 0, 0);
    clk_cycles(40);
    if (u_source.sent != 0)
      report("a syndrome beat was accepted while rst_n was low");
    expect_segment();
    @(negedge clk);
    rst_n = 1'b1;

    // an AHB transfer right after rst_n rises is served with reset values
    fork
      begin
        u_ahb.access(1'b0, REG_LIMIT, '0, data, error, aborted, 1);
        if (error || data !== 32'd900)
          report($sformatf("LIMIT read right after the core reset: error %0d, data %0d", error, data));
      end
      begin
        edges = 0;
        while (u_source.sent == 0 && edges < 8) begin
          @(posedge clk);
          #0.05ns;
          edges++;
        end
        if (edges < 3 || edges > 4)
          report($sformatf("the first beat after the core reset was taken at edge %0d, expected the third or fourth",
                           edges));
      end
    join
    u_ahb.expect_read(REG_ROUNDS, 32'h0, 32'hFFFF_FFFF, "ROUNDS after the core reset");
    u_ahb.expect_read(REG_DIST, 32'd9, 32'hFFFF_FFFF, "DIST after the core reset");
    u_ahb.expect_read(REG_POWER, 32'h0, 32'hFFFF_FFFF, "POWER after the core reset");
    u_ahb.expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the core reset");

    configure(ufd_case_pkg::distance, ufd_case_pkg::row_active != 0, 1);
    finish_segment(0);
    run_segment("first_round", 2, 0, 0, 0, 0);
    check_counters(0);
  endtask

  task automatic run_reset_ahb();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    logic aborted;
    start_up();
    u_ahb.write(REG_LIMIT, 32'd1500);
    u_ahb.write(REG_IRQ_ENABLE, 32'h5);
    if (!load_case("dense", 0))
      return;
    configure(ufd_case_pkg::distance, ufd_case_pkg::row_active != 0, 1);
    u_checker.late_mode = 0;
    expect_segment();
    u_source.start(ufd_case_pkg::beats, int'(1000.0 / clk_period), 0);
    while (u_checker.received < 2)
      @(posedge clk);

    // hresetn falls in the middle of a STATUS read and stays low over several rounds
    fork
      read_status(status);
      begin
        #4.1ns;
        hresetn = 1'b0;
      end
    join
    repeat (6)
      @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0)
      report($sformatf("hreadyout %b, hresp %b, irq %b while hresetn is low", ahb_hreadyout, ahb_hresp, ahb_irq));
    u_ahb.expect_error(1'b0, REG_LIMIT, "LIMIT read while hresetn is low");
    clk_cycles(2500);
    if (u_checker.received < 4)
      report("decoding stopped while hresetn was low");

    // a write sampled at the first edge after hresetn rises gets ERROR and has no effect
    @(posedge hclk);
    #0.7ns;
    hresetn = 1'b1;
    u_ahb.access(1'b1, REG_LIMIT, 32'd77, data, error, aborted, 1);
    if (!error)
      report("a write sampled at the first hclk edge after hresetn completed OKAY");

    // the first transfer that the slave serves: address phase at the third edge
    @(posedge hclk);
    #0.7ns;
    hresetn = 1'b0;
    repeat (5)
      @(posedge hclk);
    #0.7ns;
    hresetn = 1'b1;
    @(posedge hclk);
    u_ahb.expect_read(REG_LIMIT, 32'd1500, 32'hFFFF_FFFF, "LIMIT read at the third hclk edge after hresetn");
    u_ahb.expect_read(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE after hresetn");
    u_ahb.expect_read(REG_POWER, 32'hF, 32'hFFFF_FFFF, "POWER after hresetn");
    u_ahb.expect_read(REG_DIST, 32'd15, 32'hFFFF_FFFF, "DIST after hresetn");
    u_ahb.expect_read(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL after hresetn");
    u_ahb.write(REG_LIMIT, 32'd900);
    u_ahb.expect_read(REG_LIMIT, 32'd900, 32'hFFFF_FFFF, "LIMIT written after hresetn");
    finish_segment(0);
    check_counters(1);

    // a write at the third edge after a short pulse takes effect
    @(posedge hclk);
    #0.4ns;
    hresetn = 1'b0;
    repeat (5)
      @(posedge hclk);
    #1.3ns;
    hresetn = 1'b1;
    @(posedge hclk);
    u_ahb.write(REG_IRQ_ENABLE, 32'h3);
    u_ahb.expect_read(REG_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE written at the third edge after hresetn");
    run_case("three_pieces", 0, 0);
    check_counters(0);
  endtask

  task automatic read_idcode(output logic [31:0] code);
    logic [3:0] captured;
    logic [63:0] out;
    u_tap.shift_ir(IR_IDCODE, captured);
    if (captured !== 4'b0101)
      report($sformatf("instruction register captured %b, expected 0101", captured));
    u_tap.shift_dr(32, 64'h0, out);
    code = out[31:0];
  endtask

  task automatic read_bist_status(output logic [7:0] value);
    logic [3:0] captured;
    logic [63:0] out;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(8, 64'h0, out);
    value = out[7:0];
  endtask

  task automatic write_bist_ctrl(input logic [3:0] value);
    logic [3:0] captured;
    logic [63:0] out;
    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(4, {60'h0, value}, out);
  endtask

  task automatic wait_bist();
    logic [31:0] status;
    do begin
      clk_cycles(500);
      read_status(status);
    end while (status[STATUS_BIST_BUSY]);
  endtask

  // start through the TAP and wait for the BIST to finish
  task automatic run_bist(input logic [3:0] select, output logic [7:0] result);
    write_bist_ctrl(4'h0);
    write_bist_ctrl(select | 4'h1);
    wait_bist();
    read_bist_status(result);
  endtask

  task automatic run_reset_tap();
    logic [31:0] status;
    logic [31:0] code;
    logic [7:0] result;
    logic [63:0] out;

    // power-up with tck stopped and trst_n low through decoding
    tck_run = 0;
    #27.3ns;
    hresetn = 1'b1;
    #11.9ns;
    rst_n = 1'b1;
    clk_cycles(8);
    u_ahb.write(REG_BIST_CTRL, 32'h1);
    run_case("sparse", 0, 0);
    check_counters(0);
    read_status(status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_PASS] || status[STATUS_BIST_FAIL])
      report($sformatf("BIST status bits read %03b with trst_n held low", status[14:12]));

    // BIST through the TAP, then trst_n alone in the middle of it
    #3.1ns;
    trst_n = 1'b1;
    tck_run = 1;
    u_tap.reset_by_tms();
    wait_idle();
    write_bist_ctrl(4'h0);
    write_bist_ctrl(4'h7);
    clk_cycles(600);
    read_status(status);
    if (!status[STATUS_BIST_BUSY])
      report("BIST is not busy after START through the TAP");
    @(negedge tck);
    #1.7ns;
    trst_n = 1'b0;
    #23.0ns;
    trst_n = 1'b1;

    // the first access after the TAP reset reads IDCODE, which the reset selects
    u_tap.idle(1);
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      report($sformatf("IDCODE reads 0x%08h right after trst_n, expected 0x%08h", out[31:0], IDCODE_VALUE));
    read_idcode(code);
    if (code !== IDCODE_VALUE)
      report($sformatf("IDCODE instruction reads 0x%08h after trst_n", code));

    // the TAP reset dropped START, which ends the run without done
    clk_cycles(20);
    read_status(status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_PASS] || status[STATUS_BIST_FAIL])
      report($sformatf("BIST status bits read %03b after trst_n in mid-run", status[14:12]));
    read_bist_status(result);
    if (result !== 8'h00)
      report($sformatf("MBIST_STATUS reads %08b after trst_n in mid-run", result));

    // a full run afterwards, then decoding on the zeroed SRAMs
    run_bist(4'h6, result);
    if (result !== 8'b0001_0110)
      report($sformatf("MBIST_STATUS reads %08b after a full run", result));
    write_bist_ctrl(4'h0);
    u_ahb.write(REG_BIST_CTRL, 32'h0);
    run_case("three_pieces", 0, 0);
    check_counters(0);
  endtask

  task automatic run_power_cycle();
    start_up();
    run_case("three_pieces", 0, 0);
    run_case("east_boundary", 0, 0);
    run_case("distances", 0, 0);
    run_case("mixed", 0, 0);
    check_counters(0);
  endtask

  task automatic run_distance_change();
    logic [31:0] status;
    logic [31:0] illegal [8] = '{0, 1, 2, 4, 8, 14, 16, 17};
    start_up();
    run_case("first_round", 0, 0);

    // a write while decoding is ignored
    if (!load_case("sparse", 0))
      return;
    configure(ufd_case_pkg::distance, ufd_case_pkg::row_active != 0, 0);
    expect_segment();
    u_source.start(ufd_case_pkg::beats, 0, 0);
    while (u_source.sent < ufd_case_pkg::beats - 4)
      @(posedge clk);
    read_status(status);
    if (status[STATUS_IDLE] || status[9:1] < 2)
      report($sformatf("decoder reads idle %0d with %0d rounds queued", status[STATUS_IDLE], status[9:1]));
    u_ahb.write(REG_DIST, 32'd7);
    u_ahb.expect_read(REG_DIST, 32'd15, 32'hFFFF_FFFF, "DIST after a write while decoding");
    finish_segment(0);

    // even values and values outside 3..15 are ignored
    wait_idle();
    foreach (illegal[i]) begin
      u_ahb.write(REG_DIST, illegal[i]);
      u_ahb.expect_read(REG_DIST, 32'd15, 32'hFFFF_FFFF, "DIST after an illegal write");
    end
    run_case("row_edges", 0, 0);
    check_counters(0);
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [5] = '{12'h034, 12'h03C, 12'h054, 12'h100, 12'hFFC};
    logic [31:0] data;
    logic [31:0] code;
    logic [63:0] out;
    logic [3:0] captured;
    logic [127:0] word;
    logic [7:0] row_stamp;
    start_up();

    // reset values
    u_ahb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    u_ahb.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    u_ahb.expect_read(REG_DIST, 32'd9, 32'hFFFF_FFFF, "DIST");
    u_ahb.expect_read(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS");
    u_ahb.expect_read(REG_POWER, 32'h0, 32'hFFFF_FFFF, "POWER");
    u_ahb.expect_read(REG_LIMIT, 32'd900, 32'hFFFF_FFFF, "LIMIT");
    u_ahb.expect_read(REG_ROUNDS, 32'h0, 32'hFFFF_FFFF, "ROUNDS");
    u_ahb.expect_read(REG_LATE_COUNT, 32'h0, 32'hFFFF_FFFF, "LATE_COUNT");
    u_ahb.expect_read(REG_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_COUNT");
    u_ahb.expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    u_ahb.expect_read(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL");
    u_ahb.expect_read(REG_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "MAX_CYCLES");
    u_ahb.expect_read(REG_RBUF_ADDR, 32'h0, 32'hFFFF_FFFF, "RBUF_ADDR");
    for (int i = 0; i < 4; i++)
      u_ahb.expect_read(REG_RBUF_DATA0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "RBUF_DATA");
    if (ahb_irq)
      report("ahb_irq is high after reset");

    // read-only registers ignore writes, unmapped offsets read zero
    u_ahb.write(REG_ID, 32'h0);
    u_ahb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    u_ahb.write(REG_ROUNDS, 32'h55);
    u_ahb.expect_read(REG_ROUNDS, 32'h0, 32'hFFFF_FFFF, "ROUNDS after a write");
    u_ahb.write(REG_LATE_COUNT, 32'h55);
    u_ahb.expect_read(REG_LATE_COUNT, 32'h0, 32'hFFFF_FFFF, "LATE_COUNT after a write");
    u_ahb.write(REG_OVERFLOW_COUNT, 32'h55);
    u_ahb.expect_read(REG_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_COUNT after a write");
    u_ahb.write(REG_STATUS, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a write");
    u_ahb.write(REG_MAX_CYCLES, 32'h55);
    u_ahb.expect_read(REG_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "MAX_CYCLES after a write");
    foreach (unmapped[i]) begin
      u_ahb.write(unmapped[i], 32'hFFFF_FFFF);
      u_ahb.expect_read(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped offset");
    end

    // read-write fields, the low address bits and the transfer size
    u_ahb.write(REG_LIMIT, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_LIMIT, 32'h0000_FFFF, 32'hFFFF_FFFF, "LIMIT all ones");
    u_ahb.write(REG_LIMIT | 12'h3, 32'h0000_5A3C);
    u_ahb.expect_read(REG_LIMIT | 12'h2, 32'h0000_5A3C, 32'hFFFF_FFFF, "LIMIT pattern through offset bits 1:0");
    u_ahb.transfer_size = 3'b000;
    u_ahb.write(REG_LIMIT, 32'h0000_0011);
    u_ahb.expect_read(REG_LIMIT, 32'h0000_5A3C, 32'hFFFF_FFFF, "LIMIT after a byte write");
    u_ahb.transfer_size = 3'b010;
    u_ahb.write(REG_LIMIT, 32'd900);
    u_ahb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE all ones");
    u_ahb.write(REG_IRQ_ENABLE, 32'h0A);
    u_ahb.expect_read(REG_IRQ_ENABLE, 32'h0A, 32'hFFFF_FFFF, "IRQ_ENABLE pattern");
    u_ahb.write(REG_BIST_CTRL, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_BIST_CTRL, 32'h1, 32'hFFFF_FFFF, "BIST_CTRL all ones");
    u_ahb.write(REG_BIST_CTRL, 32'h0);
    u_ahb.expect_read(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL cleared");
    u_ahb.write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    u_ahb.expect_read(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL after ENABLE and CLEAR");
    u_ahb.write(REG_CTRL, CTRL_CLEAR);
    u_ahb.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after CLEAR alone");

    // a distance above 9 needs the switched row, even ones are refused
    u_ahb.write(REG_DIST, 32'd9);
    u_ahb.expect_read(REG_DIST, 32'd9, 32'hFFFF_FFFF, "DIST 9 with the row off");
    u_ahb.write(REG_DIST, 32'd11);
    u_ahb.expect_read(REG_DIST, 32'd9, 32'hFFFF_FFFF, "DIST 11 with the row off");
    u_ahb.write(REG_DIST, 32'd6);
    u_ahb.expect_read(REG_DIST, 32'd9, 32'hFFFF_FFFF, "DIST 6");
    u_ahb.write(REG_DIST, 32'hFFFF_FFF3);
    u_ahb.expect_read(REG_DIST, 32'd3, 32'hFFFF_FFFF, "DIST 3 with upper bits set");

    // ROW_ACTIVE needs a ready row, and bits 0 to 2 do not change while it is set
    u_ahb.write(REG_POWER, POWER_ROW_ACTIVE);
    u_ahb.expect_read(REG_POWER, 32'h0, 32'hFFFF_FFFF, "POWER.ROW_ACTIVE with the row not ready");
    dist_now = 3;
    power_up_at_once();
    u_ahb.write(REG_DIST, 32'd13);
    u_ahb.expect_read(REG_DIST, 32'd13, 32'hFFFF_FFFF, "DIST 13 with the row on");
    u_ahb.write(REG_POWER, 32'h0);
    u_ahb.expect_read(REG_POWER, 32'hF, 32'hFFFF_FFFF, "POWER cleared while DIST is 13");
    u_ahb.write(REG_DIST, 32'd9);
    u_ahb.write(REG_POWER, 32'h3);
    u_ahb.expect_read(REG_POWER, 32'h7, 32'hFFFF_FFFF, "POWER 0x3 written while ROW_ACTIVE was set");
    u_ahb.write(REG_POWER, 32'h3);
    clk_cycles(8);
    clamped = 1;
    u_ahb.write(REG_POWER, 32'h1);
    u_ahb.write(REG_POWER, 32'h0);
    u_ahb.expect_read(REG_POWER, 32'h0, 32'hFFFF_FFFF, "POWER after the power-down sequence");
    row_on = 0;
    dist_now = 9;
    power_up();
    u_ahb.write(REG_DIST, 32'd13);
    dist_now = 13;

    // flush of an empty window, its interrupt, and the write-one-to-clear status
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);
    write_ctrl(CTRL_ENABLE);
    enabled = 1;
    wait_flush();
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS after a flush");
    settle_irq();
    if (ahb_irq)
      report("ahb_irq is high with every interrupt disabled");
    u_ahb.write(REG_IRQ_ENABLE, 32'h4);
    settle_irq();
    if (!ahb_irq)
      report("ahb_irq is low with the flush interrupt pending and enabled");
    u_ahb.write(REG_IRQ_STATUS, 32'h1B);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS after clearing other bits");
    u_ahb.write(REG_IRQ_STATUS, 32'h4);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing the flush bit");
    settle_irq();
    if (ahb_irq)
      report("ahb_irq is high after its status bit was cleared");

    // a case, then the round buffer window and the worst-step register
    run_case("row_edges", 0, 0);
    u_ahb.expect_read(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "CTRL after the flush");
    for (int row = 0; row < ufd_case_pkg::beats; row += 2) begin
      row_stamp = 8'(stamp_next - ufd_case_pkg::beats + row);
      u_ahb.write(REG_RBUF_ADDR, {24'h0, row_stamp});
      do
        u_ahb.read(REG_RBUF_ADDR, data);
      while (data[9]);
      if (data !== {22'h0, 2'b01, row_stamp})
        report($sformatf("RBUF_ADDR reads 0x%03h after a read of row %0d", data, row_stamp));
      for (int i = 0; i < 4; i++) begin
        u_ahb.read(REG_RBUF_DATA0 + 12'(4 * i), data);
        word[32*i +: 32] = data;
      end
      if (word !== ufd_case_pkg::syndrome[row])
        report($sformatf("round buffer row %0d reads 0x%032h, beat sent 0x%032h", row_stamp, word,
                         ufd_case_pkg::syndrome[row]));
    end
    u_ahb.read(REG_MAX_CYCLES, data);
    if (data == 0 || data > 32'hFFFF)
      report($sformatf("MAX_CYCLES reads %0d after decoding", data));
    u_ahb.expect_read(REG_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, "MAX_CYCLES read a second time");
    check_counters(0);

    // the port's own registers
    u_tap.reset_by_tms();
    u_tap.idle(2);
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      report($sformatf("IDCODE after Test-Logic-Reset reads 0x%08h", out[31:0]));
    u_tap.expect_ir_capture(IR_BYPASS);
    u_tap.shift_dr(16, 64'hB5C3, out);
    if (out[15:0] !== 16'h6B86)
      report($sformatf("BYPASS returned 0x%04h for 0xB5C3, expected 0x6B86", out[15:0]));
    u_tap.expect_ir_capture(4'h9);
    u_tap.shift_dr(8, 64'hFF, out);
    if (out[7:0] !== 8'hFE)
      report($sformatf("an unused instruction does not select BYPASS (0x%02h)", out[7:0]));
    read_idcode(code);
    if (code !== IDCODE_VALUE)
      report($sformatf("IDCODE reads 0x%08h, expected 0x%08h", code, IDCODE_VALUE));
    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(4, 64'hA, out);
    u_tap.shift_dr(4, 64'h0, out);
    if (out[3:0] !== 4'hA)
      report($sformatf("MBIST_CTRL captured 0x%h after an update of 0xA", out[3:0]));
    u_tap.reset_by_tms();
    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(4, 64'h0, out);
    if (out[3:0] !== 4'h0)
      report($sformatf("MBIST_CTRL captured 0x%h after Test-Logic-Reset", out[3:0]));
    u_tap.idle(2);
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    logic [31:0] ctrl;
    int flush_polls;
    logic [7:0] result;
    logic [3:0] captured;
    logic [63:0] out;
    int polls;
    start_up();
    u_tap.reset_by_tms();
    u_ahb.write(REG_IRQ_ENABLE, 32'h8);

    // START without CORE_ENABLE does nothing
    write_bist_ctrl(4'h0);
    write_bist_ctrl(4'h7);
    clk_cycles(400);
    read_status(status);
    if (status[STATUS_BIST_BUSY])
      report("BIST started without CORE_ENABLE");
    read_bist_status(result);
    if (result !== 8'h00)
      report($sformatf("MBIST_STATUS reads %08b without CORE_ENABLE", result));

    // START while decoding does nothing: only the TAP is used beside the segment
    u_ahb.write(REG_BIST_CTRL, 32'h1);
    write_bist_ctrl(4'h0);
    fork
      run_case("sparse", 0, 0);
      begin
        while (u_source.sent < 8)
          @(posedge clk);
        write_bist_ctrl(4'h7);
        read_bist_status(result);
        if (result[0])
          report("BIST started while the decoder was busy");
      end
    join
    check_counters(0);
    read_bist_status(result);
    if (result !== 8'h00)
      report($sformatf("MBIST_STATUS reads %08b after a START that met decoding", result));

    // START with rounds queued and decoding off is dropped as well
    if (!load_case("three_pieces", 0))
      return;
    configure(ufd_case_pkg::distance, ufd_case_pkg::row_active != 0, 0);
    write_ctrl(32'h0);
    enabled = 0;
    expect_segment();
    u_source.start(ufd_case_pkg::beats, 0, 0);
    while (!u_source.done())
      @(posedge clk);
    stamp_next = (stamp_next + ufd_case_pkg::beats) % 256;
    write_bist_ctrl(4'h0);
    write_bist_ctrl(4'h7);
    clk_cycles(50);
    read_bist_status(result);
    read_status(status);
    if (result[0] || status[STATUS_BIST_BUSY])
      report("BIST started with rounds queued");
    if (status[9:1] != ufd_case_pkg::beats)
      report($sformatf("queue count reads %0d with %0d rounds queued", status[9:1], ufd_case_pkg::beats));
    write_bist_ctrl(4'h0);

    // a FLUSH written with ENABLE at 0 decodes the queued rounds, then commits
    // its own steps, with ENABLE left at 0
    write_ctrl(CTRL_FLUSH);
    flush_polls = 0;
    do begin
      clk_cycles(64);
      u_ahb.read(REG_CTRL, ctrl);
      flush_polls++;
    end while (ctrl[1] && flush_polls < 200);
    if (ctrl[1])
      report("a FLUSH written with ENABLE at 0 has not ended after 12,800 cycles");
    if (ctrl[0])
      report("CTRL.ENABLE reads 1 after a flush written with ENABLE at 0");
    wait_records();
    read_status(status);
    if (status[9:1] != 0 || !status[STATUS_IDLE])
      report($sformatf("STATUS reads 0x%04h after the flush", status[15:0]));
    write_ctrl(CTRL_ENABLE);
    enabled = 1;

    // both SRAMs, decoder idle
    u_ahb.write(REG_IRQ_STATUS, 32'h1F);
    write_bist_ctrl(4'h0);
    clk_cycles(20);
    if (syn_ready !== 1'b1)
      report("syn_ready is low before the BIST");
    write_bist_ctrl(4'h7);
    clk_cycles(100);
    if (syn_ready !== 1'b0)
      report("syn_ready is high while the BIST owns the SRAMs");

    // a capture that sees done also sees the final pass and fail bits
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      u_tap.shift_dr(8, 64'h0, out);
      polls++;
      if (out[1] && out[7:0] !== 8'b0001_0110)
        report($sformatf("MBIST_STATUS captured %08b with done set, expected both passed", out[7:0]));
    end while (!out[1] && polls < 100);
    read_status(status);
    read_bist_status(result);
    if (result !== 8'b0001_0110)
      report($sformatf("MBIST_STATUS reads %08b after both SRAMs, expected done and both passed", result));
    if (!status[STATUS_BIST_PASS] || status[STATUS_BIST_FAIL])
      report($sformatf("STATUS reads pass %0d fail %0d after the BIST", status[STATUS_BIST_PASS],
                       status[STATUS_BIST_FAIL]));
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h8, 32'hFFFF_FFFF, "IRQ_STATUS after the BIST");
    settle_irq();
    if (!ahb_irq)
      report("ahb_irq is low with the BIST interrupt pending and enabled");
    u_ahb.write(REG_IRQ_STATUS, 32'h8);

    // one SRAM at a time, and neither
    run_bist(4'h2, result);
    if (result !== 8'b0000_0110)
      report($sformatf("MBIST_STATUS reads %08b after the round buffer alone", result));
    run_bist(4'h4, result);
    if (result !== 8'b0001_0010)
      report($sformatf("MBIST_STATUS reads %08b after the correction log alone", result));
    run_bist(4'h0, result);
    read_status(status);
    if (result !== 8'b0000_0010 || status[STATUS_BIST_PASS] || status[STATUS_BIST_FAIL])
      report($sformatf("MBIST_STATUS reads %08b, pass %0d, fail %0d after a run with no SRAM", result,
                       status[STATUS_BIST_PASS], status[STATUS_BIST_FAIL]));

    // clearing CORE_ENABLE ends a run at once without done
    write_bist_ctrl(4'h0);
    write_bist_ctrl(4'h7);
    clk_cycles(300);
    u_ahb.write(REG_BIST_CTRL, 32'h0);
    clk_cycles(20);
    read_status(status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_PASS] || status[STATUS_BIST_FAIL])
      report($sformatf("BIST status bits read %03b after CORE_ENABLE fell in mid-run", status[14:12]));
    read_bist_status(result);
    if (result[1:0] !== 2'b00)
      report($sformatf("MBIST_STATUS reads %08b after CORE_ENABLE fell in mid-run", result));

    // decoding is correct after the BIST has written both SRAMs
    write_bist_ctrl(4'h0);
    run_case("three_pieces", 0, 0);
    check_counters(0);
  endtask

  // run selection, watchdog and verdict
  longint watchdog_cycles = 0;

  function automatic void finish_run();
    $display("%s: %0d records, %0d checked against their events, %0d skipped (OVERFLOW or LIMIT), most iterations %0d",
             test_name, u_checker.records_total, u_checker.cancel_checked, u_checker.cancel_skipped,
             u_checker.max_iterations);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "dense_workload";
    void'($urandom(32'd20261222));
    case (test_name)
      "dense_workload": watchdog_cycles = 200_000;
      "d9_swoff": watchdog_cycles = 200_000;
      "directed": watchdog_cycles = 200_000;
      "backpressure": watchdog_cycles = 1_000_000;
      "queue_stall": watchdog_cycles = 1_000_000;
      "stamp_wrap": watchdog_cycles = 600_000;
      "reset_core": watchdog_cycles = 200_000;
      "reset_ahb": watchdog_cycles = 200_000;
      "reset_tap": watchdog_cycles = 300_000;
      "power_cycle": watchdog_cycles = 200_000;
      "distance_change": watchdog_cycles = 200_000;
      "registers": watchdog_cycles = 100_000;
      "mbist": watchdog_cycles = 300_000;
      default: watchdog_cycles = 0;
    endcase
    $display("run %s, clk period %0.4f ns, WINDOW %0d", test_name, clk_period, WINDOW);
    case (test_name)
      "dense_workload": run_dense_workload();
      "d9_swoff": run_d9_swoff();
      "directed": run_directed();
      "backpressure": run_backpressure();
      "queue_stall": run_queue_stall();
      "stamp_wrap": run_stamp_wrap();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_tap": run_reset_tap();
      "power_cycle": run_power_cycle();
      "distance_change": run_distance_change();
      "registers": run_registers();
      "mbist": run_mbist();
      default: report("unknown test");
    endcase
    finish_run();
  end

  // watchdog, and an early end once errors pile up
  initial begin
    longint elapsed;
    elapsed = 0;
    #1ns;
    while (elapsed < watchdog_cycles && total_errors() < 20) begin
      clk_cycles(100);
      elapsed += 100;
    end
    if (elapsed >= watchdog_cycles)
      report($sformatf("watchdog: the run did not end within %0d clk cycles", watchdog_cycles));
    finish_run();
  end

endmodule
