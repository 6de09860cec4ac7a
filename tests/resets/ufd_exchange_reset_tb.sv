`timescale 1ns / 1ps

module ufd_exchange_reset_tb;

  localparam int WINDOW = ufd_pkg::WINDOW;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DIST = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_POWER = 12'h010;
  localparam logic [11:0] REG_LIMIT = 12'h014;
  localparam logic [11:0] REG_ROUNDS = 12'h018;
  localparam logic [11:0] REG_LATE_COUNT = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;
  localparam logic [11:0] REG_MAX_CYCLES = 12'h030;

  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_COUNT = 32'h0000_03FE;
  localparam logic [31:0] IRQ_LATE = 32'h0000_0001;

  localparam logic [31:0] STATUS_PROTOCOL_ERROR = 32'h0000_8000;

  // Core resets at these cycles after the first beat is taken: six over the
  // first ITER pass's halo exchange and six over the second's, which start 50
  // and 95 cycles after that beat with the case below.
  localparam int TRIALS = 12;

  function automatic int reset_offset(input int trial);
    return trial < 6 ? 50 + trial : 95 + trial - 6;
  endfunction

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

  function automatic void report(string text);
    $display("%t ERROR exchange reset: %s", $realtime, text);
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

  task automatic wait_idle(input string name);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      clk_cycles(32);
      u_ahb.read(REG_STATUS, status);
      polls++;
    end while ((status & (STATUS_IDLE | STATUS_COUNT)) !== STATUS_IDLE && polls < 200);
    if ((status & (STATUS_IDLE | STATUS_COUNT)) !== STATUS_IDLE)
      report($sformatf("STATUS reads 0x%08h after %0d polls, waiting for IDLE with COUNT 0 (%s)", status, polls, name));
  endtask

  // switched row up and active, distance 15, decoding enabled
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
    u_ahb.write(REG_CTRL, 32'h1);
  endtask

  // dense rounds back to back, then a core reset at the trial's offset
  task automatic reset_in_exchange(input int trial);
    if (!ufd_case_pkg::load("dense", 0)) begin
      report("case dense is missing");
      return;
    end
    u_checker.start_segment(0, ufd_case_pkg::records, ufd_case_pkg::distance, ufd_case_pkg::beats,
                            ufd_case_pkg::flush != 0);
    u_source.start(ufd_case_pkg::beats, 0, 0);
    while (u_source.sent == 0 && cycles < WATCHDOG_CYCLES)
      @(posedge clk);
    clk_cycles(reset_offset(trial));
    @(negedge clk);
    rst_n = 1'b0;
    u_source.abort();
    u_checker.abort();
    $display("%t trial %0d: rst_n falls %0d cycles after the first beat", $realtime, trial, reset_offset(trial));
    clk_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(8);
  endtask

  // a fresh segment after the reset decodes with no protocol error
  task automatic decode_after_reset(input int trial);
    logic [31:0] status;
    set_up();
    if (!ufd_case_pkg::load("first_round", 0)) begin
      report("case first_round is missing");
      return;
    end
    u_checker.start_segment(0, ufd_case_pkg::records, ufd_case_pkg::distance, ufd_case_pkg::beats,
                            ufd_case_pkg::flush != 0);
    u_source.start(ufd_case_pkg::beats, 0, 0);
    while (!u_source.done())
      @(posedge clk);
    if (ufd_case_pkg::flush != 0) begin
      u_ahb.write(REG_CTRL, 32'h3);
      wait_idle("flush");
    end
    wait_idle("records");
    clk_cycles(40);
    if (!u_checker.complete())
      report($sformatf("trial %0d: %0d records of %0d after the reset", trial, u_checker.received,
                       ufd_case_pkg::records));
    u_ahb.read(REG_STATUS, status);
    if ((status & STATUS_PROTOCOL_ERROR) != 0)
      report($sformatf("trial %0d: STATUS reads 0x%08h with PROTOCOL_ERROR after the reset", trial, status));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    $display("run exchange reset, clk period %0.4f ns, WINDOW %0d", clk_period, WINDOW);
    // back-to-back beats queue, so LATE is not judged
    u_checker.late_mode = 2;
    #20ns;
    trst_n = 1'b1;
    #7.3ns;
    hresetn = 1'b1;
    #11.9ns;
    rst_n = 1'b1;
    clk_cycles(8);

    for (int trial = 0; trial < TRIALS; trial++) begin
      set_up();
      reset_in_exchange(trial);
      decode_after_reset(trial);
    end
    finish_run();
  end

  function automatic void finish_run();
    $display("exchange reset: %0d trials, %0d clk cycles, %0d records", TRIALS, cycles, u_checker.records_total);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("exchange reset: %0d errors", total_errors());
      $display("BENCH FAIL");
      $error("ufd_exchange_reset_tb failed");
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
