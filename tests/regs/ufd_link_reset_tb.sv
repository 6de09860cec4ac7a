`timescale 1ns / 1ps

module ufd_link_reset_tb;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DIST = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_POWER = 12'h010;
  localparam logic [11:0] REG_LIMIT = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_BIST_CTRL = 12'h02C;
  localparam logic [11:0] REG_EVENTS = 12'h038;

  // the abandoned writes
  localparam int KINDS = 3;
  localparam logic [11:0] WRITE_ADDRESS [KINDS] = '{REG_EVENTS, REG_CTRL, REG_DIST};
  localparam logic [31:0] WRITE_DATA [KINDS] = '{32'h1, 32'h1, 32'd7};

  // registers read after each trial, with their reset values
  localparam int CHECKED = 7;
  localparam logic [11:0] CHECKED_ADDRESS [CHECKED] = '{REG_CTRL, REG_DIST, REG_POWER, REG_LIMIT, REG_IRQ_ENABLE,
                                                       REG_BIST_CTRL, REG_EVENTS};
  localparam logic [31:0] CHECKED_RESET [CHECKED] = '{32'h0, 32'd9, 32'h0, 32'd900, 32'h0, 32'h0, 32'h0};

  // clk periods, and the clk phase against hclk moved in steps of PHASE_STEP
  localparam int PERIODS = 2;
  localparam real PHASE_STEP = 0.1;

  localparam longint WATCHDOG_CYCLES = 200_000;

  // clocks
  real clk_period = 1.0;
  real periods [PERIODS];
  real clk_pause = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    periods[0] = clk_period;
    periods[1] = 1.1111;
  end

  // a pause in the low phase moves clk against hclk between trials
  initial begin
    #0.37ns;
    forever begin
      #(clk_period / 2.0 * 1ns);
      clk = ~clk;
      if (!clk && clk_pause > 0.0) begin
        #(clk_pause * 1ns);
        clk_pause = 0.0;
      end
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
  logic trst_n = 1'b0;

  // ports
  logic syn_valid = 1'b0;
  logic syn_ready;
  logic [127:0] syn_data = '0;
  logic cor_valid;
  logic cor_ready = 1'b1;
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
  string trial_name = "";
  int trials = 0;
  int carried_out = 0;

  function automatic void report(string text);
    $display("%t ERROR link reset: %s: %s", $realtime, trial_name, text);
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

  // A write whose request rises at hclk edge H0, with hresetn low from the
  // data phase on, so that the slave's reset synchronizer takes hold at H0 + 1.
  task automatic abandoned_write(input int kind);
    logic [31:0] unused;
    logic error;
    logic aborted;
    fork
      u_ahb.access(1'b1, WRITE_ADDRESS[kind], WRITE_DATA[kind], unused, error, aborted);
      begin
        do
          @(posedge hclk);
        while (!(ahb_hsel && ahb_htrans[1]));
        #0.7ns;
        hresetn = 1'b0;
      end
    join
    if (!aborted)
      report("the transfer was not abandoned");
    repeat (6)
      @(posedge hclk);
    #0.7ns;
    hresetn = 1'b1;
    repeat (12)
      @(posedge hclk);
  endtask

  // The write's own register may hold the old or the new value, and every
  // other register its reset value.
  task automatic check_registers(input int kind);
    logic [31:0] data;
    logic [31:0] written;
    for (int i = 0; i < CHECKED; i++) begin
      u_ahb.read(CHECKED_ADDRESS[i], data);
      written = CHECKED_RESET[i];
      if (CHECKED_ADDRESS[i] == WRITE_ADDRESS[kind] && kind != 0)
        written = WRITE_DATA[kind];
      if (data !== CHECKED_RESET[i] && data !== written)
        report($sformatf("0x%03h reads 0x%08h after the abandoned write of 0x%08h to 0x%03h", CHECKED_ADDRESS[i], data,
                         WRITE_DATA[kind], WRITE_ADDRESS[kind]));
      else if (data !== CHECKED_RESET[i])
        carried_out++;
    end
  endtask

  task automatic trial(input int period, input int step, input int kind);
    trial_name = $sformatf("clk %0.4f ns, phase %0.1f ns, write of 0x%0h to 0x%03h", periods[period],
                           PHASE_STEP * step, WRITE_DATA[kind], WRITE_ADDRESS[kind]);
    trials++;
    rst_n = 1'b0;
    clk_cycles(12);
    rst_n = 1'b1;
    clk_cycles(8);
    abandoned_write(kind);
    check_registers(kind);
  endtask

  function automatic void finish_run();
    $display("link reset: %0d trials, %0d clk cycles, %0d writes carried out", trials, cycles, carried_out);
    if (total_errors() == 0 && trials > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("link reset: %0d errors", total_errors());
      $display("BENCH FAIL");
      $error("ufd_link_reset_tb failed");
    end
    $finish;
  endfunction

  initial begin
    int steps;
    $timeformat(-9, 1, " ns", 12);
    #20ns;
    trst_n = 1'b1;
    #7.3ns;
    hresetn = 1'b1;
    #11.9ns;
    rst_n = 1'b1;
    clk_cycles(8);
    for (int period = 0; period < PERIODS; period++) begin
      clk_period = periods[period];
      $display("run link reset, clk period %0.4f ns", clk_period);
      steps = int'(clk_period / PHASE_STEP);
      for (int step = 0; step < steps; step++) begin
        for (int kind = 0; kind < KINDS; kind++)
          trial(period, step, kind);
        @(negedge clk);
        clk_pause = PHASE_STEP;
      end
    end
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
