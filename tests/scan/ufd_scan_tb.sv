`timescale 1ns / 1ps

module ufd_scan_tb;

  localparam int CHAINS = 20;
  localparam int COMPARED = 128;
  localparam int REPORT_LIMIT = 20;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h2;
  localparam logic [3:0] MBIST_CLAMP_TEST_RELEASE = 4'b1000;

  // every clock pin takes the 100 MHz test clock in scan shift
  logic test_clock = 1'b0;

  initial begin
    #3.33ns;
    forever #5ns test_clock = ~test_clock;
  end

  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  logic syn_valid = 1'b0;
  logic [127:0] syn_data = '0;
  logic cor_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;

  logic syn_ready;
  logic cor_valid;
  logic [127:0] cor_data;
  logic cor_last;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic tms;
  logic tdi;
  logic tdo;
  logic [CHAINS-1:0] scan_out;

  ufd_top dut (
    .clk(test_clock),
    .rst_n(rst_n),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last),
    .hclk(test_clock),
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
    .tck(test_clock),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ufd_tap_driver u_tap (
    .tck(test_clock),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // With +switched_off every output of the upper row is unknown, as with its
  // supply off.
  `define UFD_SWITCHED_OFF(k) \
    initial begin \
      if ($test$plusargs("switched_off")) begin \
        `UFD_FORCE_OUTPUTS(k, 'x) \
      end \
    end

  `UFD_SWITCHED_OFF(4)
  `UFD_SWITCHED_OFF(5)
  `UFD_SWITCHED_OFF(6)
  `UFD_SWITCHED_OFF(7)

  int length [CHAINS];
  bit used [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic polarity [CHAINS];
  int findings = 0;

  function automatic void report(string text);
    if (findings < REPORT_LIMIT)
      $display("%t ERROR scan: %s", $realtime, text);
    findings++;
  endfunction

  // one line a chain: its index and its length in flip-flops
  function automatic bit read_lengths(string path);
    int handle;
    int chain;
    int count;
    for (int j = 0; j < CHAINS; j++)
      length[j] = -1;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    while ($fscanf(handle, "%d %d\n", chain, count) == 2) begin
      if (chain >= 0 && chain < CHAINS)
        length[chain] = count;
    end
    $fclose(handle);
    for (int j = 0; j < CHAINS; j++)
      if (length[j] <= 0)
        return 0;
    return 1;
  endfunction

  initial begin
    string path;
    bit switched_off;
    int longest;
    int clamped_reads;

    switched_off = $test$plusargs("switched_off");
    if (!$value$plusargs("lengths=%s", path) || !read_lengths(path)) begin
      $error("SCAN FAIL: no chain lengths (+lengths=FILE with 20 lines of chain and length)");
      $finish;
    end

    // the upper row's chains pass only while its clamps are open
    longest = 0;
    for (int j = 0; j < CHAINS; j++) begin
      used[j] = !(switched_off && j >= 8 && j < 16);
      pattern[j] = new[length[j] + COMPARED];
      foreach (pattern[j][t])
        pattern[j][t] = $urandom_range(1);
      if (used[j] && length[j] > longest)
        longest = length[j];
      compared[j] = 0;
      mismatches[j] = 0;
      polarity[j] = length[j] % 2;
    end

    #0.2ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (10)
      @(posedge test_clock);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;

    // clamps: open by the TAP bit with the row on, left closed with it off
    u_tap.reset_by_tms();
    if (!switched_off) begin
      logic [3:0] captured_ir;
      logic [63:0] captured;
      u_tap.shift_ir(IR_MBIST_CTRL, captured_ir);
      u_tap.shift_dr(4, 64'(MBIST_CLAMP_TEST_RELEASE), captured);
    end
    if (tms !== 1'b0)
      report("the TAP does not idle in Run-Test/Idle");

    // Shift. Bit t enters at the falling edge before rising edge t, and leaves
    // a chain of length L at the falling edge after rising edge t+L-1. The
    // scan flip-flops have only an inverted output, so a chain of odd length
    // returns the pattern inverted.
    @(negedge test_clock);
    test_mode = 1'b1;
    scan_en = 1'b1;
    clamped_reads = 0;
    for (int s = 0; s < longest + COMPARED; s++) begin
      for (int j = 0; j < CHAINS; j++) begin
        if (!used[j]) begin
          if (s > 0 && scan_out[j] !== 1'b0)
            report($sformatf("clamped chain %0d reads %b in cycle %0d", j, scan_out[j], s));
          clamped_reads++;
          continue;
        end
        if (s >= length[j] && s < length[j] + COMPARED) begin
          if ((scan_out[j] ^ pattern[j][s - length[j]]) !== polarity[j]) begin
            if (mismatches[j] == 0)
              report($sformatf("chain %0d: bit %0d came out as %b in cycle %0d", j, s - length[j], scan_out[j], s));
            mismatches[j]++;
          end
          compared[j]++;
        end
        scan_in[j] = s < length[j] + COMPARED ? pattern[j][s] : 1'b0;
      end
      @(negedge test_clock);
    end
    scan_en = 1'b0;

    for (int j = 0; j < CHAINS; j++) begin
      if (used[j]) begin
        $display("scan: chain %2d length %5d, %0d bits compared%s, %0d mismatches", j, length[j], compared[j],
                 polarity[j] ? " inverted" : "", mismatches[j]);
        if (compared[j] != COMPARED)
          report($sformatf("chain %0d: %0d bits compared", j, compared[j]));
      end else begin
        $display("scan: chain %2d clamped", j);
      end
    end
    if (switched_off && clamped_reads == 0)
      report("no clamped chain was read");

    if (findings + u_tap.errors > 0)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

  initial begin
    #5ms;
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
