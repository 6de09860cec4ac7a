`timescale 1ns / 1ps

module ufd_flush_race_tb;

  localparam int WINDOW = ufd_pkg::WINDOW;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DIST = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_POWER = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;

  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_COUNT = 32'h0000_03FE;
  localparam logic [31:0] IRQ_FLUSH_DONE = 32'h0000_0004;

  // the writes during a flush, one every SPACING cycles, and every phase of them
  localparam int SPACING = 45;
  localparam int KINDS = 3;
  localparam int WRITE_DIST = 0;
  localparam int WRITE_CLEAR = 1;
  localparam int WRITE_ROW_ACTIVE = 2;
  localparam string KIND_NAMES [KINDS] = '{"DIST", "CTRL.CLEAR", "POWER.ROW_ACTIVE"};
  localparam int CLOCK_PATTERN = 5;
  localparam int FLUSH_DELAY = 50;
  localparam int FIRST_WRITE = 85;

  localparam longint WATCHDOG_CYCLES = 600_000;
  localparam int RECORD_WAIT_CYCLES = 3_000;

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
  int trials = 0;
  int taken_writes = 0;
  int ignored_writes = 0;
  int open_writes = 0;

  function automatic void report(string text);
    $display("%t ERROR flush: %s: %s", $realtime, trial_name, text);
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

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] data;
    u_ahb.read(address, data);
    if ((data & mask) !== (expected & mask))
      report($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data, expected,
                       mask));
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

  // core reset between trials
  task automatic reset_core();
    u_source.abort();
    clk_cycles(2);
    rst_n = 1'b0;
    u_checker.abort();
    clk_cycles(12);
    rst_n = 1'b1;
    clk_cycles(8);
  endtask

  // POWER.ROW_ACTIVE writes need the row ready
  task automatic row_ready_up();
    u_ahb.write(REG_POWER, 32'h1);
    clk_cycles(20);
    u_ahb.write(REG_POWER, 32'h3);
    clk_cycles(24);
    u_ahb.write(REG_POWER, 32'h7);
    clk_cycles(8);
    expect_register(REG_STATUS, 32'h0001_0000, 32'h0001_0000, "STATUS.ROW_READY after POWER = 0x7");
  endtask

  // One write of the kind and its effect. ahb_irq low after the read-back
  // means that the write met the flush, which ignores it, except one write
  // taken as the flush starts. That one comes before the flush's first record
  // and is the only write taken during the flush. With ahb_irq high before the
  // write, the flush is over and the write must be taken.
  task automatic race_write(input int kind, input int index, inout logic [31:0] held, inout int taken_early,
                            output bit flush_over);
    logic [31:0] value;
    logic [31:0] data;
    logic irq_before;
    int records_before;
    logic [11:0] address;
    irq_before = ahb_irq;
    records_before = u_checker.received;
    case (kind)
      WRITE_DIST: begin
        address = REG_DIST;
        value = index % 2 == 0 ? 32'd7 : 32'd9;
      end
      WRITE_CLEAR: begin
        address = REG_CTRL;
        value = 32'h5;
      end
      default: begin
        address = REG_POWER;
        value = index % 2 == 0 ? 32'hF : 32'h7;
      end
    endcase
    u_ahb.write(address, value);
    u_ahb.read(address, data);
    if (kind == WRITE_CLEAR) begin
      if (data[0] !== 1'b1 || (irq_before && data[1] !== 1'b0))
        report($sformatf("CTRL reads 0x%08h after write %0d of 0x5", data, index));
    end else if (!ahb_irq) begin
      ignored_writes++;
      if (data !== held) begin
        taken_early++;
        if (records_before > 0 || taken_early > 1)
          report($sformatf("write %0d of 0x%0h to 0x%03h met the flush and was taken: reads 0x%08h, held 0x%08h",
                           index, value, address, data, held));
      end
    end else if (irq_before) begin
      taken_writes++;
      if (data !== value)
        report($sformatf("write %0d of 0x%0h to 0x%03h after the flush was ignored: reads 0x%08h", index, value,
                         address, data));
    end else begin
      open_writes++;
      if (data !== held && data !== value)
        report($sformatf("write %0d of 0x%0h to 0x%03h reads back 0x%08h, held 0x%08h", index, value, address, data,
                         held));
    end
    held = data;
    flush_over = irq_before;
  endtask

  // Three rounds in the window and a flush that starts as the third round's
  // step ends. The writes keep one phase to hclk in every trial, and the third
  // beat moves by one clk cycle a trial, so the flush steps meet every phase
  // of the writes. Register transfers alone would reach only the clk cycles
  // that hclk edges lead to.
  task automatic trial(input int kind, input int phase);
    logic [31:0] held;
    longint start;
    longint waited;
    bit flush_over;
    int index;
    int taken_early;
    trial_name = $sformatf("%s phase %0d", KIND_NAMES[kind], phase);
    trials++;
    reset_core();
    u_ahb.write(REG_IRQ_ENABLE, IRQ_FLUSH_DONE);
    if (kind == WRITE_ROW_ACTIVE)
      row_ready_up();
    held = kind == WRITE_ROW_ACTIVE ? 32'h7 : 32'h9;

    // two rounds decoded and held
    u_ahb.write(REG_CTRL, 32'h5);
    if (!ufd_case_pkg::load("flush_race", 0))
      report("case flush_race is missing");
    u_checker.start_segment(0, ufd_case_pkg::records, ufd_case_pkg::distance, ufd_case_pkg::beats,
                            ufd_case_pkg::flush != 0);
    u_source.start(ufd_case_pkg::beats - 1, 0, 0);
    while (!u_source.done())
      clk_cycles(1);
    wait_idle("two rounds decoded");

    // clk and hclk share an edge pattern every CLOCK_PATTERN cycles
    while (cycles % CLOCK_PATTERN != 0)
      clk_cycles(1);
    start = cycles;

    // the third beat, FLUSH during its step, then the writes
    fork
      begin
        clk_cycles(phase);
        u_source.count = ufd_case_pkg::beats;
        u_source.running = 1;
      end
      begin
        clk_cycles(FLUSH_DELAY);
        u_ahb.write(REG_CTRL, 32'h3);
      end
    join
    index = 0;
    flush_over = 0;
    taken_early = 0;
    while (!flush_over && index < 200) begin
      while (cycles < start + longint'(FIRST_WRITE) + longint'(SPACING) * index)
        clk_cycles(1);
      race_write(kind, index, held, taken_early, flush_over);
      index++;
    end
    if (!flush_over)
      report($sformatf("ahb_irq stayed low through %0d writes", index));

    // every round committed
    waited = 0;
    while (!u_checker.complete() && waited < RECORD_WAIT_CYCLES) begin
      clk_cycles(10);
      waited += 10;
    end
    if (!u_checker.complete())
      report($sformatf("%0d records of %0d after the flush", u_checker.received, ufd_case_pkg::records));
    wait_idle("after the flush");
    expect_register(REG_CTRL, 32'h1, 32'h3, "CTRL after the flush");
    expect_register(REG_IRQ_STATUS, IRQ_FLUSH_DONE, IRQ_FLUSH_DONE, "IRQ_STATUS.FLUSH_DONE after the flush");
    if (kind == WRITE_DIST)
      expect_register(REG_DIST, held, 32'hF, "DIST after the flush");
    if (kind == WRITE_ROW_ACTIVE)
      expect_register(REG_POWER, held, 32'hF, "POWER after the flush");
    clk_cycles(20);
    if (u_checker.received != ufd_case_pkg::records)
      report($sformatf("%0d records, expected %0d", u_checker.received, ufd_case_pkg::records));
  endtask

  function automatic void finish_run();
    $display("flush: %0d trials, %0d clk cycles, %0d records, writes taken %0d, ignored %0d, either %0d", trials,
             cycles, u_checker.records_total, taken_writes, ignored_writes, open_writes);
    if (total_errors() == 0 && trials == KINDS * SPACING && ignored_writes > 0 && taken_writes > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("flush: %0d errors", total_errors());
      $display("BENCH FAIL");
      $error("ufd_flush_race_tb failed");
    end
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 12);
    $display("run flush race, clk period %0.4f ns, WINDOW %0d", clk_period, WINDOW);
    u_checker.late_mode = 0;
    #20ns;
    trst_n = 1'b1;
    #7.3ns;
    hresetn = 1'b1;
    #11.9ns;
    rst_n = 1'b1;
    clk_cycles(8);
    for (int kind = 0; kind < KINDS && total_errors() < 20; kind++)
      for (int phase = 0; phase < SPACING && total_errors() < 20; phase++)
        trial(kind, phase);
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
