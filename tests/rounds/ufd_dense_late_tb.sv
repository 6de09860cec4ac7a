`timescale 1ns / 1ps

module ufd_dense_late_tb;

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

  // one round every 900 cycles, the budget of a round
  localparam int ROUND_CYCLES = 900;

  // watchdog: this allowance, and two rounds a beat for each segment
  localparam longint WATCHDOG_CYCLES = 20_000;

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
  longint deadline = WATCHDOG_CYCLES;
  int longest = 0;
  int expected_records = 0;
  int distance_now = 15;

  string case_name;

  function automatic void report(string text);
    $display("%t ERROR rounds: %s", $realtime, text);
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

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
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

  // switched row up and active, then distance 15
  task automatic set_up();
    u_ahb.write(REG_POWER, 32'h1);
    clk_cycles(20);
    u_ahb.write(REG_POWER, 32'h3);
    clk_cycles(24);
    u_ahb.write(REG_POWER, 32'h7);
    clk_cycles(8);
    u_ahb.write(REG_POWER, 32'hF);
    wait_idle("ROW_ACTIVE set");
    u_ahb.expect_read(REG_POWER, 32'hF, 32'hF, "POWER with the row active");
    u_ahb.write(REG_DIST, 32'd15);
    wait_idle("DIST = 15");
    u_ahb.expect_read(REG_DIST, 32'd15, 32'hF, "DIST");
    u_ahb.expect_read(REG_LIMIT, 32'(ROUND_CYCLES), 32'hFFFF, "LIMIT after reset");
    u_ahb.write(REG_CTRL, 32'h1);
  endtask

  // each beat offered ROUND_CYCLES cycles after the previous one was taken
  task automatic send_rounds();
    u_source.sent = 0;
    for (int i = 0; i < ufd_case_pkg::beats; i++) begin
      if (i > 0)
        while (u_source.cycle < u_source.accept_cycle[i - 1] + ROUND_CYCLES)
          @(posedge clk);
      u_source.count = i + 1;
      u_source.running = 1;
      while (u_source.sent < i + 1)
        @(posedge clk);
    end
  endtask

  // from each beat taken to the last correction beat of the record that its step commits
  task automatic check_round_cycles(input int segment);
    longint span;
    int segment_longest;
    segment_longest = 0;
    for (int i = WINDOW - 1; i < ufd_case_pkg::beats; i++) begin
      span = u_checker.done_cycle[i - (WINDOW - 1)] - u_source.accept_cycle[i];
      if (span > segment_longest)
        segment_longest = int'(span);
      if (span > ROUND_CYCLES)
        report($sformatf("segment %0d beat %0d: %0d cycles to the last beat of its step's record, exceeds %0d",
                         segment, i, span, ROUND_CYCLES));
    end
    if (segment_longest > longest)
      longest = segment_longest;
    $display("segment %0d: %0d beats at d = %0d, longest %0d cycles", segment, ufd_case_pkg::beats,
             ufd_case_pkg::distance, segment_longest);
  endtask

  // one sequence from a CLEAR, which a change of distance performs
  task automatic run_segment(input int segment, inout int stamp, inout int records);
    deadline = cycles + WATCHDOG_CYCLES;
    if (!ufd_case_pkg::load(case_name, segment)) begin
      report($sformatf("segment %0d of case %s is missing", segment, case_name));
      return;
    end
    if (ufd_case_pkg::distance != distance_now) begin
      u_ahb.write(REG_DIST, 32'(ufd_case_pkg::distance));
      wait_idle("DIST");
      u_ahb.expect_read(REG_DIST, 32'(ufd_case_pkg::distance), 32'hF, "DIST");
      distance_now = ufd_case_pkg::distance;
    end else if (segment > 0) begin
      u_ahb.write(REG_CTRL, 32'h5);
      wait_idle("CLEAR");
    end
    deadline += 2 * ROUND_CYCLES * ufd_case_pkg::beats;
    u_checker.start_segment(stamp, ufd_case_pkg::records, ufd_case_pkg::distance, ufd_case_pkg::beats,
                            ufd_case_pkg::flush != 0);
    send_rounds();
    wait_idle("last round");
    clk_cycles(40);
    if (!u_checker.complete())
      report($sformatf("segment %0d: %0d records of %0d", segment, u_checker.received, ufd_case_pkg::records));
    else
      check_round_cycles(segment);
    stamp = (stamp + ufd_case_pkg::beats) % 256;
    records += ufd_case_pkg::records;
  endtask

  initial begin
    logic [31:0] data;
    int segments;
    int stamp;
    string case_root;
    segments = 0;
    stamp = 0;
    if ($value$plusargs("case_root=%s", case_root))
      ufd_case_pkg::root = case_root;
    if (!$value$plusargs("case_name=%s", case_name))
      case_name = "dense_late";
    $timeformat(-9, 1, " ns", 12);
    $display("run dense late, clk period %0.4f ns, WINDOW %0d", clk_period, WINDOW);
    $display("case %s/%s", ufd_case_pkg::root, case_name);
    u_checker.late_mode = 0;
    #20ns;
    trst_n = 1'b1;
    #7.3ns;
    hresetn = 1'b1;
    #11.9ns;
    rst_n = 1'b1;
    clk_cycles(8);

    set_up();
    read_register(REG_MAX_CYCLES, data);
    while (ufd_case_pkg::segment_exists(case_name, segments)) begin
      run_segment(segments, stamp, expected_records);
      segments++;
    end
    if (case_name == "dense_late" && segments < 5)
      report($sformatf("case dense_late holds %0d segments, expected 5", segments));
    else if (segments == 0)
      report($sformatf("case %s/%s holds no segment", ufd_case_pkg::root, case_name));
    deadline = cycles + WATCHDOG_CYCLES;

    // registers
    read_register(REG_MAX_CYCLES, data);
    if (data > ROUND_CYCLES)
      report($sformatf("MAX_CYCLES reads %0d, exceeds %0d", data, ROUND_CYCLES));
    $display("rounds: MAX_CYCLES %0d, longest beat to record %0d cycles", data, longest);
    read_register(REG_LATE_COUNT, data);
    if (data != 0)
      report($sformatf("LATE_COUNT reads %0d, expected 0", data));
    read_register(REG_IRQ_STATUS, data);
    if ((data & IRQ_LATE) != 0)
      report($sformatf("IRQ_STATUS reads 0x%08h with LATE set", data));
    read_register(REG_ROUNDS, data);
    if (data != expected_records)
      report($sformatf("ROUNDS reads %0d, expected %0d", data, expected_records));
    finish_run();
  end

  function automatic void finish_run();
    $display("rounds: %0d clk cycles, %0d records", cycles, u_checker.records_total);
    if (total_errors() == 0 && u_checker.records_total == expected_records) begin
      $display("BENCH PASS");
    end else begin
      $display("rounds: %0d errors", total_errors());
      $display("BENCH FAIL");
      $error("ufd_dense_late_tb failed");
    end
    $finish;
  endfunction

  // watchdog
  initial begin
    #1ns;
    while (cycles < deadline)
      clk_cycles(100);
    report($sformatf("watchdog: the run did not end by clk cycle %0d", deadline));
    finish_run();
  end

endmodule
