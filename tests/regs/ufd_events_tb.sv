`timescale 1ns / 1ps

module ufd_events_tb;

  localparam int WINDOW = ufd_pkg::WINDOW;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_POWER = 12'h010;
  localparam logic [11:0] REG_EVENTS = 12'h038;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;

  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_COUNT = 32'h0000_03FE;
  localparam logic [31:0] STATUS_CLOG_FULL = 32'h0000_0400;
  localparam logic [31:0] STATUS_ROW_ON = 32'h0000_0800;
  localparam logic [31:0] STATUS_ROW_READY = 32'h0001_0000;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;

  // the correction log holds 64 records
  localparam int LOG_RECORDS = 64;

  // offsets that the map does not list, aliases of EVENTS above bit 6 among them
  localparam int UNMAPPED = 9;
  localparam logic [11:0] UNMAPPED_OFFSETS [UNMAPPED] = '{12'h034, 12'h03C, 12'h054, 12'h058, 12'h07C, 12'h080,
                                                         12'h0B8, 12'h838, 12'hFFC};
  localparam logic [11:0] EVENTS_ALIASES [3] = '{12'h0B8, 12'h438, 12'h838};

  localparam longint WATCHDOG_CYCLES = 60_000;

  // clocks
  real clk_period = 1.1111;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit clk_run = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.1111;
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
    forever #1.25ns hclk = ~hclk;
  end

  initial begin
    #3.33ns;
    forever #5ns tck = ~tck;
  end

  // resets
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b1;

  initial #0.5ns trst_n = 1'b0;

  // ports
  logic syn_valid = 1'b0;
  logic syn_ready;
  logic [127:0] syn_data = '0;
  logic cor_valid;
  logic cor_ready = 1'b0;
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

  int errors = 0;
  longint cycles = 0;

  function automatic void report(string text);
    $display("%t ERROR events: %s", $realtime, text);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors;
  endfunction

  always @(posedge clk)
    cycles <= cycles + 1;

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Syndrome beats of rounds without events. A core reset drops the offer.
  int rounds_pending = 0;
  int rounds_sent = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounds_pending = 0;
      syn_valid <= 1'b0;
    end else begin
      if (syn_valid && syn_ready) begin
        rounds_sent++;
        rounds_pending--;
      end
      syn_valid <= rounds_pending > 0;
    end
  end

  task automatic send_rounds(input int count);
    rounds_pending += count;
    while (rounds_pending > 0)
      @(posedge clk);
  endtask

  // Correction sink that takes records_allowed records since the last core
  // reset and then holds cor_ready low.
  int records_allowed = 0;
  int records_received = 0;
  int records_total = 0;
  int beat_index = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_allowed = 0;
      records_received = 0;
      beat_index = 0;
      cor_ready <= 1'b0;
    end else begin
      if (cor_valid && cor_ready) begin
        beat_index++;
        if (cor_last !== (beat_index == 4))
          report($sformatf("beat %0d of record %0d has cor_last %b", beat_index, records_received, cor_last));
        if (beat_index == 4) begin
          records_received++;
          records_total++;
          beat_index = 0;
        end
      end
      cor_ready <= records_received < records_allowed;
    end
  end

  task automatic release_records(input int count);
    records_allowed = records_received + count;
    while (records_received < records_allowed)
      @(posedge clk);
  endtask

  // register access
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] data;
    logic error;
    logic aborted;
    u_ahb.access(1'b0, address, '0, data, error, aborted);
    if (error)
      report($sformatf("%s (0x%03h) got an ERROR response", name, address));
    else if ((data & mask) !== (expected & mask))
      report($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data, expected,
                       mask));
  endtask

  task automatic write_sized(input logic [2:0] size, input logic [11:0] address, input logic [31:0] data);
    u_ahb.transfer_size = size;
    u_ahb.write(address, data);
    u_ahb.transfer_size = 3'b010;
  endtask

  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      clk_cycles(32);
      u_ahb.read(REG_STATUS, status);
      polls++;
    end while ((status & mask) !== (expected & mask) && polls < 200);
    if ((status & mask) !== (expected & mask))
      report($sformatf("STATUS reads 0x%08h after %0d polls, waiting for 0x%08h under mask 0x%08h (%s)", status, polls,
                       expected, mask, name));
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

  // switched row up to POWER = 0x7 along the power-up sequence
  task automatic row_ready_up();
    u_ahb.write(REG_POWER, 32'h1);
    expect_register(REG_STATUS, 32'h0, STATUS_ROW_READY, "STATUS.ROW_READY with the row clock on");
    clk_cycles(20);
    u_ahb.write(REG_POWER, 32'h3);
    clk_cycles(24);
    expect_register(REG_STATUS, 32'h0, STATUS_ROW_READY, "STATUS.ROW_READY with the row reset released, clamps closed");
    u_ahb.write(REG_POWER, 32'h7);
    clk_cycles(4);
    expect_register(REG_STATUS, STATUS_ROW_READY | STATUS_IDLE, ALL, "STATUS.ROW_READY after POWER = 0x7");
  endtask

  // reset values and unmapped offsets
  task automatic check_reset_values();
    expect_register(REG_STATUS, STATUS_IDLE, ALL, "STATUS after reset");
    expect_register(REG_EVENTS, 32'h0, ALL, "EVENTS after reset");
    expect_register(REG_POWER, 32'h0, ALL, "POWER after reset");
    u_ahb.write(REG_STATUS, ALL);
    expect_register(REG_STATUS, STATUS_IDLE, ALL, "STATUS after a write of all ones");
    u_ahb.write(REG_EVENTS, ALL);
    expect_register(REG_EVENTS, 32'h0, ALL, "EVENTS after a write of all ones");
    foreach (UNMAPPED_OFFSETS[i]) begin
      u_ahb.write(UNMAPPED_OFFSETS[i], ALL);
      expect_register(UNMAPPED_OFFSETS[i], 32'h0, ALL, "unmapped offset after a write of all ones");
    end
    expect_register(REG_EVENTS, 32'h0, ALL, "EVENTS after writes to unmapped offsets");
  endtask

  task automatic check_row_ready();
    logic [31:0] status;

    // power-up, with ROW_ACTIVE refused until the row is ready
    row_ready_up();
    u_ahb.write(REG_POWER, 32'h0);
    clk_cycles(8);
    u_ahb.write(REG_POWER, 32'h1);
    clk_cycles(20);
    u_ahb.write(REG_POWER, 32'h3);
    clk_cycles(24);
    u_ahb.write(REG_POWER, 32'hB);
    expect_register(REG_POWER, 32'h3, ALL, "POWER after ROW_ACTIVE written with STATUS.ROW_READY at 0");
    u_ahb.write(REG_POWER, 32'h7);
    clk_cycles(4);
    expect_register(REG_STATUS, STATUS_ROW_READY | STATUS_IDLE, ALL, "STATUS.ROW_READY after POWER = 0x7");
    u_ahb.write(REG_POWER, 32'hF);
    expect_register(REG_POWER, 32'hF, ALL, "POWER after ROW_ACTIVE written with STATUS.ROW_READY at 1");
    wait_status(STATUS_IDLE, STATUS_IDLE, "CLEAR of the ROW_ACTIVE change");
    expect_register(REG_STATUS, STATUS_ROW_READY | STATUS_ROW_ON | STATUS_IDLE, ALL,
                    "STATUS.ROW_READY and ROW_ON with the row active");

    // power-down
    u_ahb.write(REG_POWER, 32'h7);
    expect_register(REG_POWER, 32'h7, ALL, "POWER after ROW_ACTIVE cleared");
    wait_status(STATUS_IDLE, STATUS_IDLE, "CLEAR of the ROW_ACTIVE change");
    expect_register(REG_STATUS, STATUS_ROW_READY | STATUS_IDLE, ALL, "STATUS.ROW_READY after ROW_ACTIVE cleared");
    u_ahb.write(REG_POWER, 32'h3);
    clk_cycles(8);
    expect_register(REG_STATUS, STATUS_IDLE, ALL, "STATUS.ROW_READY after POWER = 0x3 (clamps close)");
    u_ahb.write(REG_POWER, 32'h1);
    clk_cycles(8);
    expect_register(REG_STATUS, STATUS_IDLE, ALL, "STATUS.ROW_READY after POWER = 0x1 (row reset asserted)");
    u_ahb.write(REG_POWER, 32'h0);
    clk_cycles(8);
    expect_register(REG_POWER, 32'h0, ALL, "POWER after the power-down sequence");
    expect_register(REG_STATUS, STATUS_IDLE, ALL, "STATUS.ROW_READY after the power-down sequence");

    // clamps released before the row reset, then each bit cleared from 0x7
    u_ahb.write(REG_POWER, 32'h1);
    clk_cycles(20);
    u_ahb.write(REG_POWER, 32'h5);
    clk_cycles(24);
    expect_register(REG_STATUS, 32'h0, STATUS_ROW_READY, "STATUS.ROW_READY with the clamps released, row reset held");
    u_ahb.write(REG_POWER, 32'h7);
    clk_cycles(8);
    expect_register(REG_STATUS, STATUS_ROW_READY, STATUS_ROW_READY, "STATUS.ROW_READY after POWER = 0x5, then 0x7");
    u_ahb.write(REG_POWER, 32'h5);
    clk_cycles(8);
    expect_register(REG_STATUS, 32'h0, STATUS_ROW_READY, "STATUS.ROW_READY after ROW_RESET_RELEASE cleared");
    u_ahb.write(REG_POWER, 32'h7);
    clk_cycles(24);
    expect_register(REG_STATUS, STATUS_ROW_READY, STATUS_ROW_READY, "STATUS.ROW_READY after ROW_RESET_RELEASE set again");
    u_ahb.write(REG_POWER, 32'h6);
    clk_cycles(8);
    expect_register(REG_STATUS, 32'h0, STATUS_ROW_READY, "STATUS.ROW_READY after ROW_CLK_EN cleared");
    u_ahb.write(REG_POWER, 32'h0);
    clk_cycles(8);

    // POWER = 0x7 in one write: the row's reset holds for 16 row clocks, so a
    // read that clk lets land a few cycles after the write sees the row not ready
    u_ahb.write(REG_POWER, 32'h7);
    clk_run = 0;
    fork
      u_ahb.read(REG_STATUS, status);
      begin
        repeat (4)
          @(posedge hclk);
        clk_run = 1;
      end
    join
    if (status[16] !== 1'b0)
      report($sformatf("STATUS reads 0x%08h a few clk cycles after POWER = 0x7 in one write, within the row's reset",
                       status));
    clk_cycles(30);
    expect_register(REG_STATUS, STATUS_ROW_READY, STATUS_ROW_READY, "STATUS.ROW_READY 30 cycles after POWER = 0x7 in one write");
    u_ahb.write(REG_POWER, 32'h0);
    clk_cycles(8);
    expect_register(REG_STATUS, STATUS_IDLE, ALL, "STATUS after POWER = 0x0");
  endtask

  // the correction log fills with cor_ready low
  task automatic check_clog_full_seen();
    logic [31:0] data;
    u_ahb.write(REG_CTRL, CTRL_ENABLE);

    // one record short of full
    send_rounds(WINDOW - 1 + LOG_RECORDS - 1);
    wait_status(STATUS_IDLE, STATUS_IDLE | STATUS_COUNT, "63 records written");
    clk_cycles(8);
    expect_register(REG_STATUS, STATUS_IDLE, ALL, "STATUS with 63 records in the log");
    expect_register(REG_EVENTS, 32'h0, ALL, "EVENTS with 63 records in the log");

    // full, and writes while full
    send_rounds(1);
    wait_status(STATUS_CLOG_FULL, STATUS_CLOG_FULL, "64 records written");
    expect_register(REG_STATUS, STATUS_CLOG_FULL | STATUS_IDLE, ALL, "STATUS with the log full");
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS with the log full");
    u_ahb.write(REG_EVENTS, 32'h1);
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after a write of 1 while the log is full");
    u_ahb.write(REG_EVENTS, ALL);
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after a write of all ones while the log is full");
    u_ahb.write(REG_EVENTS, 32'hFFFF_FFFE);
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after a write of 0xFFFFFFFE while the log is full");
    if (records_received != 0)
      report($sformatf("%0d records left with cor_ready low", records_received));

    // one record out, so the log is no longer full
    release_records(1);
    clk_cycles(8);
    expect_register(REG_STATUS, STATUS_IDLE, ALL, "STATUS with one record taken from the full log");
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after the log left full");
    u_ahb.write(REG_EVENTS, 32'h0);
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after a write of 0");
    u_ahb.write(REG_EVENTS, 32'hFFFF_FFFE);
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after a write of 0xFFFFFFFE");
    write_sized(3'b000, REG_EVENTS, ALL);
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after a byte write of all ones");
    write_sized(3'b001, REG_EVENTS, ALL);
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after a halfword write of all ones");
    foreach (EVENTS_ALIASES[i]) begin
      u_ahb.write(EVENTS_ALIASES[i], ALL);
      expect_register(EVENTS_ALIASES[i], 32'h0, ALL, "unmapped offset with EVENTS set");
    end
    u_ahb.write(12'h034, ALL);
    u_ahb.write(12'h03C, ALL);
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after writes of all ones to unmapped offsets");

    // reads of every mapped offset, MAX_CYCLES' clearing read among them
    for (int offset = 'h000; offset <= 'h050; offset += 4) begin
      if (offset != 'h034 && offset != 'h03C) begin
        u_ahb.read(12'(offset), data);
        expect_register(REG_EVENTS, 32'h1, ALL, $sformatf("EVENTS after a read of 0x%03x", offset));
      end
    end
    u_ahb.write(REG_EVENTS, 32'h1);
    expect_register(REG_EVENTS, 32'h0, ALL, "EVENTS after a write of 1 with the log no longer full");

    // full again, read only after the log has drained
    send_rounds(1);
    wait_status(STATUS_CLOG_FULL, STATUS_CLOG_FULL, "64 records written again");
    release_records(LOG_RECORDS);
    wait_status(STATUS_IDLE, ALL, "log drained");
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after the log has drained");
    if (records_received != LOG_RECORDS + 1)
      report($sformatf("%0d records received, expected %0d", records_received, LOG_RECORDS + 1));
  endtask

  // EVENTS across hresetn: an ERROR write has no effect
  task automatic check_ahb_reset();
    logic [31:0] data;
    logic error;
    logic aborted;
    @(posedge hclk);
    #0.7ns;
    hresetn = 1'b0;
    repeat (5)
      @(posedge hclk);
    #0.7ns;
    hresetn = 1'b1;
    u_ahb.access(1'b1, REG_EVENTS, 32'h1, data, error, aborted, 1);
    if (!error)
      report("a write to EVENTS sampled at the first hclk edge after hresetn completed OKAY");
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS after hresetn and an ERROR write of 1");
    u_ahb.write(REG_EVENTS, 32'h1);
    expect_register(REG_EVENTS, 32'h0, ALL, "EVENTS after a write of 1 once the log has drained");
    u_ahb.write(REG_EVENTS, ALL);
    expect_register(REG_EVENTS, 32'h0, ALL, "EVENTS after a write of all ones with the log empty");
  endtask

  // Core reset with the row ready, the log full and rounds still arriving.
  // The window still holds the last WINDOW-1 rounds, so every round sent
  // here commits a record.
  task automatic check_core_reset();
    logic [31:0] data;
    logic error;
    logic aborted;
    row_ready_up();
    records_allowed = records_received;
    send_rounds(LOG_RECORDS + 2);
    wait_status(STATUS_ROW_READY | STATUS_CLOG_FULL | (32'd2 << 1), STATUS_ROW_READY | STATUS_CLOG_FULL | STATUS_COUNT,
                "log full with two rounds queued");
    expect_register(REG_EVENTS, 32'h1, ALL, "EVENTS with the log full and the row ready");
    rounds_pending = 8;
    clk_cycles(5);
    #0.23ns;
    rst_n = 1'b0;
    clk_cycles(6);
    u_ahb.expect_error(1'b1, REG_EVENTS, "EVENTS write during the core reset");
    clk_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    u_ahb.access(1'b0, REG_EVENTS, '0, data, error, aborted, 1);
    if (error || data !== 32'h0)
      report($sformatf("EVENTS read right after the core reset: error %0d, data 0x%08h", error, data));
    expect_register(REG_STATUS, STATUS_IDLE, ALL, "STATUS after the core reset");
    expect_register(REG_POWER, 32'h0, ALL, "POWER after the core reset");
    expect_register(REG_EVENTS, 32'h0, ALL, "EVENTS after the core reset");
  endtask

  function automatic void finish_run();
    $display("events: %0d clk cycles, %0d rounds sent, %0d records received", cycles, rounds_sent, records_total);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("events: %0d errors", total_errors());
      $display("BENCH FAIL");
      $error("ufd_events_tb failed");
    end
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 12);
    $display("run events, clk period %0.4f ns, WINDOW %0d", clk_period, WINDOW);
    start_up();
    check_reset_values();
    check_row_ready();
    check_clog_full_seen();
    check_ahb_reset();
    check_core_reset();
    finish_run();
  end

  // watchdog, and an early end once errors pile up
  initial begin
    #1ns;
    while (cycles < WATCHDOG_CYCLES && total_errors() < 20)
      clk_cycles(100);
    if (cycles >= WATCHDOG_CYCLES)
      report($sformatf("watchdog: the run did not end within %0d clk cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
