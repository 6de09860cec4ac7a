`timescale 1ns / 1ps

package ufd_clocked_pkg;

  localparam int REPORT_LIMIT = 20;
  localparam string DUT_SCOPE = "ufd_swoff_clocked_tb.dut.";
  localparam string WATCH_NAME = ".u_clocked";

  typedef struct {
    string scope;
    int first;
    int last;
    string reason;
  } exempt_t;

  // Flip-flops that no sequence clocks while the switched row is off, each
  // with its reason. An entry covers the flip-flops of the scope whose first
  // index lies from first to last.
  localparam int EXEMPT_COUNT = 7;
  exempt_t exempt [EXEMPT_COUNT] = '{
    '{"u_merge.u_table.", 64, 127,
      "root table entries of the switched row's slots, which only a REG beat of tiles 4 to 7 loads"},
    '{"u_merge.u_forest.", 64, 127,
      "forest entries of the switched row's slots, which only a union naming such a slot loads"},
    '{"u_merge.second_data", 0, 0,
      "second merge input entry of tile 0, which owns no cross-tile edge and sends no UNION, so no beat waits"},
    '{"u_merge.second_type", 0, 0,
      "second entry of tile 0's merge input, for the same reason"},
    '{"u_spine.g_north_edge", 2, 3,
      "mesh-edge responders north of tiles 4 and 6, which load only a beat of those tiles"},
    '{"u_spine.g_south_edge", 2, 3,
      "mesh-edge responders south of tiles 5 and 7, which load only a beat of those tiles"},
    '{"u_spine.g_east_edge", 0, 1,
      "mesh-edge responders east of tiles 6 and 7, which load only a beat of those tiles"}
  };

  // set once every reset has ended
  bit counting = 0;
  event tally;

  int watched = 0;
  int skipped = 0;
  int unclocked = 0;
  int exempted = 0;
  int exempt_found [EXEMPT_COUNT];
  int register_found [string];

  // the flip-flop's name inside the top, with every level parted by a dot
  function automatic string design_name(string path);
    string name;
    name = path;
    if (name.len() > DUT_SCOPE.len() && name.substr(0, DUT_SCOPE.len() - 1) == DUT_SCOPE)
      name = name.substr(DUT_SCOPE.len(), name.len() - 1);
    if (name.len() > WATCH_NAME.len() && name.substr(name.len() - WATCH_NAME.len(), name.len() - 1) == WATCH_NAME)
      name = name.substr(0, name.len() - WATCH_NAME.len() - 1);
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "/")
        name[i] = ".";
    if (name.len() > 0 && name[0] == "\\")
      name = name.substr(1, name.len() - 1);
    return name;
  endfunction

  function automatic bit switched(string name);
    for (int k = 4; k < 8; k++)
      if (name.len() > 9 && name.substr(0, 8) == $sformatf("u_tile_%0d.", k))
        return 1;
    return 0;
  endfunction

  // first index after the scope, or -1
  function automatic int first_index(string rest);
    int open;
    int value;
    open = -1;
    for (int i = 0; i < rest.len(); i++)
      if (rest[i] == "[") begin
        open = i;
        break;
      end
    if (open < 0 || open + 1 >= rest.len())
      return -1;
    value = 0;
    for (int i = open + 1; i < rest.len(); i++) begin
      if (rest[i] == "]")
        return i > open + 1 ? value : -1;
      if (rest[i] < "0" || rest[i] > "9")
        return -1;
      value = 10 * value + int'(rest[i] - "0");
    end
    return -1;
  endfunction

  function automatic int exempt_entry(string name);
    int index;
    foreach (exempt[e]) begin
      if (name.len() > exempt[e].scope.len() && name.substr(0, exempt[e].scope.len() - 1) == exempt[e].scope) begin
        index = first_index(name.substr(exempt[e].scope.len(), name.len() - 1));
        if (index >= exempt[e].first && index <= exempt[e].last)
          return e;
      end
    end
    return -1;
  endfunction

  // register name without bit indices and the cell's own suffix
  function automatic string register_of(string name);
    string result;
    bit in_index;
    result = "";
    in_index = 0;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "$")
        break;
      if (name[i] == "[")
        in_index = 1;
      if (!in_index)
        result = {result, name.substr(i, i)};
      if (name[i] == "]")
        in_index = 0;
    end
    return result;
  endfunction

  function automatic void report_unclocked(string name);
    int e;
    e = exempt_entry(name);
    if (e >= 0) begin
      exempt_found[e]++;
      exempted++;
      return;
    end
    if (unclocked < REPORT_LIMIT)
      $display("ERROR clocked: flip-flop %s was not clocked after the resets", name);
    unclocked++;
    if (!register_found.exists(register_of(name)))
      register_found[register_of(name)] = 0;
    register_found[register_of(name)]++;
  endfunction

endpackage

// Bound into every flip-flop cell beside ufd_flop_watch. It notes the first
// edge of the cell's own clock once every reset has ended.
module ufd_flop_clocked (
  input logic clk
);

  bit always_on = 1;
  bit clocked = 0;
  string name;

  initial begin
    name = ufd_clocked_pkg::design_name($sformatf("%m"));
    always_on = !ufd_clocked_pkg::switched(name);
    if (always_on)
      ufd_clocked_pkg::watched++;
    else
      ufd_clocked_pkg::skipped++;
    wait (ufd_clocked_pkg::counting);
    @(posedge clk);
    clocked = 1;
  end

  always @(ufd_clocked_pkg::tally) begin
    if (always_on && !clocked)
      ufd_clocked_pkg::report_unclocked(name);
  end

endmodule

// every flip-flop cell of the kit, in each threshold flavor
`define UFD_CLOCKED(cell) \
  bind cell``_ASAP7_75t_R ufd_flop_clocked u_clocked (.clk(CLK)); \
  bind cell``_ASAP7_75t_L ufd_flop_clocked u_clocked (.clk(CLK)); \
  bind cell``_ASAP7_75t_SL ufd_flop_clocked u_clocked (.clk(CLK));

`UFD_CLOCKED(DFFHQNx1)
`UFD_CLOCKED(DFFHQNx2)
`UFD_CLOCKED(DFFHQNx3)
`UFD_CLOCKED(DFFHQx4)
`UFD_CLOCKED(DFFLQNx1)
`UFD_CLOCKED(DFFLQNx2)
`UFD_CLOCKED(DFFLQNx3)
`UFD_CLOCKED(DFFLQx4)
`UFD_CLOCKED(DFFASRHQNx1)
`UFD_CLOCKED(SDFHx1)
`UFD_CLOCKED(SDFHx2)
`UFD_CLOCKED(SDFHx3)
`UFD_CLOCKED(SDFHx4)
`UFD_CLOCKED(SDFLx1)
`UFD_CLOCKED(SDFLx2)
`UFD_CLOCKED(SDFLx3)
`UFD_CLOCKED(SDFLx4)

module ufd_swoff_clocked_tb;

  localparam int REPORT_LIMIT = 5;
  localparam string FIRST_CASE = "d9";
  localparam string FILLING_CASE = "swoff_clocked";
  localparam string LAST_CASE = "east_boundary";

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
  localparam logic [11:0] REG_UNLISTED = 12'h034;
  localparam logic [11:0] REG_RBUF_ADDR = 12'h040;
  localparam logic [11:0] REG_RBUF_DATA0 = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h1F5D_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F5D_A001;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_FLUSH = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] LIMIT_RESET = 32'd900;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CLOG_FULL = 10;
  localparam int STATUS_ROW_ON = 11;
  localparam int STATUS_BIST_BUSY = 12;
  localparam int STATUS_BIST_PASS = 13;
  localparam int STATUS_BIST_FAIL = 14;
  localparam int STATUS_PROTOCOL_ERROR = 15;
  localparam int IRQ_OVERFLOW = 1;
  localparam int IRQ_FLUSH_DONE = 2;
  localparam int IRQ_BIST_DONE = 3;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h2;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h3;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] MBIST_START_BOTH = 4'h7;
  localparam logic [7:0] MBIST_BOTH_PASSED = 8'b0001_0110;
  localparam int BIST_POLL_LIMIT = 200;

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
  int stamp_next = 0;
  int records_since_reset = 0;

  int reported [string];

  // the first few findings of each kind are printed
  function automatic void report(string kind, string text);
    if (!reported.exists(kind))
      reported[kind] = 0;
    if (reported[kind] < REPORT_LIMIT)
      $display("%t ERROR %s %s", $realtime, kind, text);
    reported[kind]++;
    findings++;
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      checked++;
      if ($isunknown({syn_ready, cor_valid, cor_last}))
        report("unknown: core:", $sformatf("syn_ready %b cor_valid %b cor_last %b", syn_ready, cor_valid, cor_last));
      if (cor_valid === 1'b1 && $isunknown(cor_data))
        report("unknown: core:", "cor_data is unknown while cor_valid is high");
      if (scan_out[15:8] !== '0)
        report("unknown: clamps:", $sformatf("scan outputs of the switched row read %b", scan_out[15:8]));
    end
  end

  always @(negedge hclk) begin
    if (armed && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
      report("unknown: ahb:", $sformatf("ahb_hreadyout %b ahb_hresp %b ahb_irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
  end

  always @(posedge tck) begin
    if (armed && $isunknown(tdo))
      report("unknown: tap:", $sformatf("tdo %b", tdo));
  end

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    forever begin
      u_ahb.read(REG_STATUS, status);
      if (status[STATUS_IDLE] === 1'b1 && status[9:1] === '0)
        break;
      clk_cycles(64);
    end
  endtask

  // one segment of a case at d = 9 with the switched row off, from an empty
  // window with the first-round flag set, with stamps counted on
  task automatic run_segment(input string root, input string name, input int segment);
    logic [31:0] ctrl;
    ufd_case_pkg::root = root;
    if (!ufd_case_pkg::load(name, segment) || ufd_case_pkg::distance != 9 || ufd_case_pkg::row_active != 0
        || ufd_case_pkg::flush == 0) begin
      report("bench:", $sformatf("%s/%s segment %0d is not a flushed segment at d = 9 with the switched row off",
                                 root, name, segment));
      return;
    end
    wait_idle();
    u_ahb.write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    wait_idle();
    u_checker.start_segment(stamp_next, ufd_case_pkg::records, ufd_case_pkg::distance, ufd_case_pkg::beats, 1'b1);
    u_source.start(ufd_case_pkg::beats, 0, 0);
    while (!u_source.done())
      @(posedge clk);
    stamp_next = (stamp_next + ufd_case_pkg::beats) % 256;
    u_ahb.write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
    do begin
      clk_cycles(64);
      u_ahb.read(REG_CTRL, ctrl);
    end while (ctrl[1] !== 1'b0);
    while (!u_checker.complete())
      @(posedge clk);
    records_since_reset += u_checker.received;
    $display("%t swoff_clocked: %s, %0d beats, %0d records checked", $realtime, ufd_case_pkg::folder,
             ufd_case_pkg::beats, u_checker.received);
  endtask

  task automatic run_case(input string root, input string name);
    int segment;
    ufd_case_pkg::root = root;
    if (!ufd_case_pkg::segment_exists(name, 0))
      report("bench:", $sformatf("%s/%s has no segment 0", root, name));
    segment = 0;
    while (1) begin
      ufd_case_pkg::root = root;
      if (!ufd_case_pkg::segment_exists(name, segment))
        break;
      run_segment(root, name, segment);
      segment++;
    end
  endtask

  // every register once, and each writable one written with a value that
  // keeps the decoder as it is
  task automatic visit_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [127:0] row;
    logic [7:0] last_stamp;
    int polls;

    u_ahb.expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    u_ahb.expect_read(REG_CTRL, CTRL_ENABLE, 32'h7, "CTRL");
    u_ahb.write(REG_DIST, 32'd9);
    u_ahb.expect_read(REG_DIST, 32'd9, 32'hF, "DIST");
    u_ahb.expect_read(REG_POWER, 32'h0, 32'hF, "POWER");
    u_ahb.expect_read(REG_LIMIT, LIMIT_RESET, 32'hFFFF, "LIMIT");
    u_ahb.write(REG_LIMIT, LIMIT_RESET);
    u_ahb.expect_read(REG_LIMIT, LIMIT_RESET, 32'hFFFF, "LIMIT after its write");
    u_ahb.expect_read(REG_ROUNDS, records_since_reset, 32'hFFFF_FFFF, "ROUNDS");
    u_ahb.read(REG_LATE_COUNT, data);
    if (data < u_checker.late_since_reset)
      report("registers:", $sformatf("LATE_COUNT reads %0d below %0d records flagged LATE", data,
                                     u_checker.late_since_reset));
    u_ahb.read(REG_OVERFLOW_COUNT, data);
    if (data < u_checker.overflow_since_reset || u_checker.overflow_since_reset == 0)
      report("registers:", $sformatf("OVERFLOW_COUNT reads %0d with %0d records flagged OVERFLOW", data,
                                     u_checker.overflow_since_reset));

    // interrupts of the decoding so far, then cleared
    u_ahb.write(REG_IRQ_ENABLE, 32'h1F);
    u_ahb.expect_read(REG_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE");
    u_ahb.read(REG_IRQ_STATUS, data);
    if (data[IRQ_OVERFLOW] !== 1'b1 || data[IRQ_FLUSH_DONE] !== 1'b1)
      report("registers:", $sformatf("IRQ_STATUS reads 0x%02h after flushes and overflowed steps", data[4:0]));
    repeat (8)
      @(posedge hclk);
    if (ahb_irq !== 1'b1)
      report("registers:", $sformatf("ahb_irq is %b with interrupts pending and enabled", ahb_irq));
    u_ahb.write(REG_IRQ_STATUS, 32'h1F);
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS after its clear");
    repeat (8)
      @(posedge hclk);
    if (ahb_irq !== 1'b0)
      report("registers:", $sformatf("ahb_irq is %b with IRQ_STATUS cleared", ahb_irq));

    u_ahb.write(REG_BIST_CTRL, 32'h1);
    u_ahb.expect_read(REG_BIST_CTRL, 32'h1, 32'h1, "BIST_CTRL");
    u_ahb.read(REG_MAX_CYCLES, data);
    if (data[15:0] == 0)
      report("registers:", "MAX_CYCLES reads 0 after the decoding");
    u_ahb.expect_read(REG_MAX_CYCLES, 32'h0, 32'hFFFF, "MAX_CYCLES read a second time");
    u_ahb.expect_read(REG_UNLISTED, 32'h0, 32'hFFFF_FFFF, "an unlisted offset");

    // the last beat of the loaded segment through the round buffer's window
    last_stamp = 8'(stamp_next - 1);
    u_ahb.write(REG_RBUF_ADDR, {24'h0, last_stamp});
    polls = 0;
    do begin
      u_ahb.read(REG_RBUF_ADDR, data);
      polls++;
    end while ((data[9] !== 1'b0 || data[8] !== 1'b1) && polls < 16);
    if (data[9:0] !== {2'b01, last_stamp})
      report("registers:", $sformatf("RBUF_ADDR reads 0x%03h after the read of row %0d", data[9:0], last_stamp));
    for (int i = 0; i < 4; i++) begin
      u_ahb.read(REG_RBUF_DATA0 + 12'(4 * i), data);
      row[32*i +: 32] = data;
    end
    if (row !== ufd_case_pkg::syndrome[ufd_case_pkg::beats - 1])
      report("registers:", $sformatf("round buffer row %0d reads 0x%032h, the beat sent was 0x%032h", last_stamp, row,
                                     ufd_case_pkg::syndrome[ufd_case_pkg::beats - 1]));

    u_ahb.read(REG_STATUS, status);
    if (status[STATUS_IDLE] !== 1'b1 || status[9:1] !== '0 || status[STATUS_CLOG_FULL] !== 1'b0
        || status[STATUS_ROW_ON] !== 1'b0 || status[STATUS_PROTOCOL_ERROR] !== 1'b0)
      report("registers:", $sformatf("STATUS reads 0x%04h while idle", status[15:0]));
  endtask

  // TAP session: IDCODE, BYPASS, and the memory test of both SRAMs
  task automatic test_memories();
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [31:0] status;
    int polls;

    u_tap.reset_by_tms();
    u_tap.expect_ir_capture(IR_IDCODE);
    u_tap.shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      report("tap:", $sformatf("IDCODE reads 0x%08h", captured[31:0]));
    u_tap.expect_ir_capture(IR_BYPASS);
    u_tap.shift_dr(8, 64'hA5, captured);
    if (captured[7:0] !== 8'h4A)
      report("tap:", $sformatf("BYPASS returns 0x%02h for 0xA5", captured[7:0]));

    u_tap.expect_ir_capture(IR_MBIST_CTRL);
    u_tap.shift_dr(4, 64'(MBIST_START_BOTH), captured);
    u_tap.expect_ir_capture(IR_MBIST_STATUS);
    polls = 0;
    do begin
      u_tap.idle(50);
      u_tap.shift_dr(8, 64'd0, captured);
      polls++;
    end while (captured[1] !== 1'b1 && polls < BIST_POLL_LIMIT);
    $display("%t swoff_clocked: MBIST_STATUS %b after %0d polls", $realtime, captured[7:0], polls);
    if (captured[7:0] !== MBIST_BOTH_PASSED)
      report("bist:", $sformatf("MBIST_STATUS reads %b, expected %b", captured[7:0], MBIST_BOTH_PASSED));

    u_ahb.read(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_PASS] !== 1'b1 || status[STATUS_BIST_FAIL] !== 1'b0)
      report("bist:", $sformatf("STATUS reads busy %b pass %b fail %b", status[STATUS_BIST_BUSY],
                                status[STATUS_BIST_PASS], status[STATUS_BIST_FAIL]));
    u_ahb.expect_read(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS.BIST_DONE");
    u_ahb.write(REG_IRQ_STATUS, 32'h8);

    // START back to 0, read back through the capture, and the core takes the SRAMs again
    u_tap.expect_ir_capture(IR_MBIST_CTRL);
    u_tap.shift_dr(4, 64'h0, captured);
    if (captured[3:0] !== MBIST_START_BOTH)
      report("tap:", $sformatf("MBIST_CTRL captured %b, expected %b", captured[3:0], MBIST_START_BOTH));
    u_tap.shift_dr(4, 64'h0, captured);
    if (captured[3:0] !== 4'h0)
      report("tap:", $sformatf("MBIST_CTRL captured %b after its clear", captured[3:0]));
    u_tap.reset_by_tms();
    u_ahb.write(REG_BIST_CTRL, 32'h0);
    u_ahb.expect_read(REG_BIST_CTRL, 32'h0, 32'h1, "BIST_CTRL after the test");
  endtask

  // The flip-flop watches are armed once every reset has acted, while the
  // resets are still held, and the clock record once they have ended.
  initial begin
    string cases;
    bit flop_cells;
    flop_cells = !$test$plusargs("rtl");
    if (!$value$plusargs("cases=%s", cases)) begin
      $error("SWOFF CLOCKED FAIL: no +cases= folder holding %s", FILLING_CASE);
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
    ufd_clocked_pkg::counting = 1;

    u_ahb.write(REG_DIST, 32'd9);
    u_ahb.expect_read(REG_DIST, 32'd9, 32'hF, "DIST");
    u_ahb.expect_read(REG_POWER, 32'h0, 32'hF, "POWER");
    u_ahb.write(REG_CTRL, CTRL_ENABLE);
    u_checker.late_mode = 2;

    // the d = 9 decode of check-swoff, then rounds that fill every slot of the
    // lower row, with the correction port stalling at random
    run_case("tests/cases", FIRST_CASE);
    u_checker.ready_mode = 1;
    u_checker.ready_percent = 40;
    run_case(cases, FILLING_CASE);
    u_checker.ready_mode = 0;

    // the failing twin leaves the memory test out
    visit_registers();
    if (!$test$plusargs("skip_memory_test"))
      test_memories();

    // decoding on the SRAMs that the test left at zero
    run_case("tests/cases", LAST_CASE);
    wait_idle();
    u_ahb.expect_read(REG_ROUNDS, records_since_reset, 32'hFFFF_FFFF, "ROUNDS at the end");
    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h1 << STATUS_PROTOCOL_ERROR, "STATUS.PROTOCOL_ERROR at the end");

    if (u_checker.errors + u_ahb.errors + u_tap.errors > 0 || u_checker.records_total != records_since_reset)
      report("decode:", $sformatf("%0d record errors, %0d records received of %0d, %0d register errors, %0d TAP errors",
                                  u_checker.errors, u_checker.records_total, records_since_reset, u_ahb.errors,
                                  u_tap.errors));
    if (flop_cells && (ufd_flop_watch_pkg::watched == 0 || ufd_clocked_pkg::watched != ufd_flop_watch_pkg::watched))
      report("bench:", $sformatf("%0d flip-flop cells watched for unknowns and %0d for their clock",
                                 ufd_flop_watch_pkg::watched, ufd_clocked_pkg::watched));
    -> ufd_flop_watch_pkg::tally;
    -> ufd_clocked_pkg::tally;
    #1ps;

    $display("%t swoff_clocked: %0d records compared, %0d clk cycles", $realtime, u_checker.records_total, checked);
    $display("%t swoff_clocked: %0d always-on flip-flops watched, %0d switched left out", $realtime,
             ufd_clocked_pkg::watched, ufd_clocked_pkg::skipped);
    $display("%t swoff_clocked: %0d not clocked since the switched outputs turned unknown", $realtime,
             ufd_flop_watch_pkg::never_clocked);
    $display("%t swoff_clocked: %0d not clocked after the resets, %0d of them listed and %0d not", $realtime,
             ufd_clocked_pkg::exempted + ufd_clocked_pkg::unclocked, ufd_clocked_pkg::exempted,
             ufd_clocked_pkg::unclocked);
    foreach (ufd_clocked_pkg::exempt[e])
      $display("swoff_clocked: listed %s[%0d..%0d]: %0d flip-flops, %s", ufd_clocked_pkg::exempt[e].scope,
               ufd_clocked_pkg::exempt[e].first, ufd_clocked_pkg::exempt[e].last, ufd_clocked_pkg::exempt_found[e],
               ufd_clocked_pkg::exempt[e].reason);
    foreach (ufd_clocked_pkg::register_found[name])
      $display("swoff_clocked: not clocked: %s, %0d flip-flops", name, ufd_clocked_pkg::register_found[name]);
    $display("%t swoff_clocked: %0d unknown outputs, %0d unknown samples in %0d always-on flip-flops", $realtime,
             findings, ufd_flop_watch_pkg::unknown, ufd_flop_watch_pkg::flops_unknown);

    if (ufd_clocked_pkg::unclocked > 0)
      $display("ERROR clocked: %0d always-on flip-flops were not clocked after the resets", ufd_clocked_pkg::unclocked);
    if (findings + ufd_flop_watch_pkg::unknown + ufd_clocked_pkg::unclocked > 0)
      $error("SWOFF CLOCKED FAIL");
    else
      $display("SWOFF CLOCKED PASS");
    $finish;
  end

  // a run that has gone unknown ends early
  always @(negedge clk) begin
    if (ufd_flop_watch_pkg::unknown > 100000) begin
      $display("swoff_clocked: %0d unknown samples in %0d always-on flip-flops", ufd_flop_watch_pkg::unknown,
               ufd_flop_watch_pkg::flops_unknown);
      $error("SWOFF CLOCKED FAIL: unknowns spread");
      $finish;
    end
  end

  initial begin
    #400us;
    $error("SWOFF CLOCKED FAIL: watchdog, %0d records received", u_checker.records_total);
    $finish;
  end

endmodule
