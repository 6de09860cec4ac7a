`timescale 1ns / 1ps

module ufd_merge_order_tb;

  import ufd_pkg::*;

  localparam int WATCHDOG_CYCLES = 2000;
  localparam int PASS_CYCLES = 400;

  // tile 2 registers last in every pass
  localparam int LATE_TILE = 2;

  typedef struct {
    logic [1:0]        kind;
    logic [HALO_W-1:0] data;
    int                offset;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #0.5ns clk = ~clk;

  // arbiter ports
  logic [NUM_TILES-1:0]             tiles = '0;
  logic                             pass_start = 1'b0;
  logic                             pass_final = 1'b0;
  logic [NUM_TILES-1:0]             beat_valid = '0;
  logic [NUM_TILES-1:0]             beat_ready;
  logic [NUM_TILES-1:0][1:0]        beat_type = '0;
  logic [NUM_TILES-1:0][HALO_W-1:0] beat_data = '0;
  logic [NUM_TILES-1:0]             answer_valid;
  logic [NUM_TILES-1:0][1:0]        answer_type;
  logic [NUM_TILES-1:0][15:0]       answer_data;
  logic                             merge_idle;
  logic                             merge_odd;
  logic                             merge_error;

  ufd_merge dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tiles(tiles),
    .pass_start(pass_start),
    .pass_final(pass_final),
    .tile_mrg_o_valid(beat_valid),
    .tile_mrg_o_ready(beat_ready),
    .tile_mrg_o_type(beat_type),
    .tile_mrg_o_data(beat_data),
    .tile_mrg_i_valid(answer_valid),
    .tile_mrg_i_type(answer_type),
    .tile_mrg_i_data(answer_data),
    .merge_idle(merge_idle),
    .merge_odd(merge_odd),
    .merge_error(merge_error)
  );

  int errors = 0;
  int cycle = 0;

  function automatic void report(string text);
    $error("ERROR merge order: cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // pass under test
  string                pass_name = "reset";
  logic [NUM_TILES-1:0] members = '0;
  bit                   final_pass = 1'b0;
  bit                   pass_open = 1'b0;
  bit                   pass_answered = 1'b0;
  bit                   armed = 1'b0;
  int                   origin = 0;
  beat_t                script [NUM_TILES][$];
  logic [15:0]          slotted [NUM_TILES];
  logic [15:0]          parity [NUM_TILES];
  logic [15:0]          bflag [NUM_TILES];
  logic [19:0]          unions_sent [$];
  logic [19:0]          order_expected [$];
  int                   reg_cycle [NUM_TILES];
  int                   handshake [logic [19:0]];
  int                   ends_left = 0;
  int                   last_end = 0;
  int                   last_union = -100;
  int                   taken_cycle [$];
  int                   taken_tile [$];
  int                   live_root [TABLE_SIZE];
  logic [19:0]          edges_expected [$];
  logic [19:0]          edges_accepted [$];
  logic [15:0]          marks [NUM_TILES][$];

  // interleavings reached
  int reg_with_union = 0;
  int late_reg_in_flight = 0;
  int held_unions = 0;
  int parity_waits = 0;

  // pass scripts
  function automatic void clear_pass();
    armed = 1'b0;
    for (int k = 0; k < NUM_TILES; k++) begin
      script[k].delete();
      marks[k].delete();
      slotted[k] = '0;
      parity[k] = '0;
      bflag[k] = '0;
      reg_cycle[k] = -1;
    end
    unions_sent.delete();
    order_expected.delete();
    handshake.delete();
    edges_expected.delete();
    edges_accepted.delete();
    for (int e = 0; e < TABLE_SIZE; e++)
      live_root[e] = e;
    ends_left = 0;
    last_union = -100;
    taken_cycle.delete();
    taken_tile.delete();
  endfunction

  function automatic void add_reg(int tile, int offset, logic [15:0] tile_slotted, logic [15:0] tile_parity,
                                  logic [15:0] tile_bflag);
    beat_t beat;
    slotted[tile] = tile_slotted;
    parity[tile] = tile_parity;
    bflag[tile] = tile_bflag;
    beat.kind = MRG_REG;
    beat.data = {tile_bflag, tile_parity, tile_slotted};
    beat.offset = offset;
    script[tile].push_back(beat);
  endfunction

  function automatic void add_union(int tile, int offset, int own_slot, int other_tile, int other_slot, int slice,
                                    int side = 0, int position = 0);
    beat_t beat;
    logic [19:0] data;
    data = {2'(position), 1'(side), 3'(slice), 3'(other_tile), 4'(other_slot), 3'(tile), 4'(own_slot)};
    beat.kind = MRG_UNION;
    beat.data = HALO_W'(data);
    beat.offset = offset;
    script[tile].push_back(beat);
    unions_sent.push_back(data);
  endfunction

  function automatic void add_end(int tile, int offset);
    beat_t beat;
    beat.kind = MRG_END;
    beat.data = '0;
    beat.offset = offset;
    script[tile].push_back(beat);
    ends_left++;
  endfunction

  // final pass order: slice, then tile, then the tile's own order
  function automatic void expect_final_order();
    logic [19:0] pending [$];
    pending = unions_sent;
    order_expected.delete();
    while (pending.size() > 0) begin
      int best = 0;
      for (int i = 1; i < pending.size(); i++) begin
        if ({pending[i][16:14], pending[i][6:4]} < {pending[best][16:14], pending[best][6:4]})
          best = i;
      end
      order_expected.push_back(pending[best]);
      pending.delete(best);
    end
  endfunction

  // reference union-find
  function automatic int find(ref int root [TABLE_SIZE], input int e);
    while (root[e] != e)
      e = root[e];
    return e;
  endfunction

  function automatic bit unite(ref int root [TABLE_SIZE], input int a, input int b);
    int root_a = find(root, a);
    int root_b = find(root, b);
    if (root_a == root_b)
      return 1'b0;
    if (root_a < root_b)
      root[root_b] = root_a;
    else
      root[root_a] = root_b;
    return 1'b1;
  endfunction

  function automatic bit registered(int e);
    return members[e / SLOTS] && slotted[e / SLOTS][e % SLOTS];
  endfunction

  // classes of every union sent in the pass: odd = parity AND NOT bflag
  function automatic void class_state(output logic [TABLE_SIZE-1:0] class_parity,
                                      output logic [TABLE_SIZE-1:0] class_bflag, ref int root [TABLE_SIZE]);
    for (int e = 0; e < TABLE_SIZE; e++)
      root[e] = e;
    foreach (unions_sent[i])
      void'(unite(root, int'(unions_sent[i][6:0]), int'(unions_sent[i][13:7])));
    class_parity = '0;
    class_bflag = '0;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (registered(e)) begin
        int r = find(root, e);
        class_parity[r] = class_parity[r] ^ parity[e / SLOTS][e % SLOTS];
        class_bflag[r] = class_bflag[r] | bflag[e / SLOTS][e % SLOTS];
      end
    end
  endfunction

  function automatic logic [15:0] expected_parity(int tile);
    logic [TABLE_SIZE-1:0] class_parity;
    logic [TABLE_SIZE-1:0] class_bflag;
    int root [TABLE_SIZE];
    logic [15:0] odd;
    class_state(class_parity, class_bflag, root);
    for (int s = 0; s < SLOTS; s++) begin
      int e = tile * SLOTS + s;
      odd[s] = registered(e) && class_parity[find(root, e)] && !class_bflag[find(root, e)];
    end
    return odd;
  endfunction

  // Marks of the final pass: a tree edge is marked when the part of its tree
  // below it holds an odd number of tokens. An odd class gets one more token,
  // on its smallest slot, or on its smallest flagged slot if it has a flag.
  function automatic void expected_marks(output logic [15:0] tile_marks [NUM_TILES][$]);
    logic [TABLE_SIZE-1:0] class_parity;
    logic [TABLE_SIZE-1:0] class_bflag;
    logic [TABLE_SIZE-1:0] token;
    bit toggled [TABLE_SIZE];
    int root [TABLE_SIZE];
    int part [TABLE_SIZE];
    class_state(class_parity, class_bflag, root);
    for (int e = 0; e < TABLE_SIZE; e++) begin
      token[e] = registered(e) && parity[e / SLOTS][e % SLOTS];
      toggled[e] = 1'b0;
    end
    for (int e = 0; e < TABLE_SIZE; e++) begin
      int r = find(root, e);
      if (registered(e) && class_parity[r] && !toggled[r] && (!class_bflag[r] || bflag[e / SLOTS][e % SLOTS])) begin
        token[e] = !token[e];
        toggled[r] = 1'b1;
      end
    end
    for (int k = 0; k < NUM_TILES; k++)
      tile_marks[k].delete();
    foreach (edges_accepted[i]) begin
      bit odd_side = 1'b0;
      int a = int'(edges_accepted[i][6:0]);
      int b = int'(edges_accepted[i][13:7]);
      logic [5:0] tag = edges_accepted[i][19:14];
      int owner = (a / SLOTS > b / SLOTS) ? a / SLOTS : b / SLOTS;
      int other = (a / SLOTS > b / SLOTS) ? b / SLOTS : a / SLOTS;
      for (int e = 0; e < TABLE_SIZE; e++)
        part[e] = e;
      foreach (edges_accepted[j]) begin
        if (j != i)
          void'(unite(part, int'(edges_accepted[j][6:0]), int'(edges_accepted[j][13:7])));
      end
      for (int e = 0; e < TABLE_SIZE; e++) begin
        if (find(part, e) == find(part, a))
          odd_side ^= token[e];
      end
      if (odd_side) begin
        tile_marks[owner].push_back({9'd0, tag[5:4], 1'b0, tag[3], tag[2:0]});
        tile_marks[other].push_back({9'd0, tag[5:4], 1'b1, tag[3], tag[2:0]});
      end
    end
  endfunction

  // tile side: each beat is offered from its cycle on and held until taken
  always @(negedge clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      if (armed && script[k].size() > 0 && cycle >= origin + script[k][0].offset) begin
        beat_valid[k] = 1'b1;
        beat_type[k] = script[k][0].kind;
        beat_data[k] = script[k][0].data;
        if (beat_ready[k]) begin
          if (script[k][0].kind == MRG_UNION)
            handshake[script[k][0].data[19:0]] = cycle;
          if (script[k][0].kind == MRG_END) begin
            ends_left--;
            last_end = cycle;
          end
          void'(script[k].pop_front());
        end
      end else begin
        beat_valid[k] = 1'b0;
      end
    end
  end

  // select stage and update stage, seen at the root table's ports
  function automatic void note_union(logic [19:0] data);
    int a = int'(data[6:0]);
    int b = int'(data[13:7]);
    int own_tile = a / SLOTS;
    int other_tile = b / SLOTS;
    if (reg_cycle[own_tile] < 0 || reg_cycle[own_tile] >= cycle)
      report($sformatf("%s: union %h taken before tile %0d registered", pass_name, data, own_tile));
    if (reg_cycle[other_tile] < 0 || reg_cycle[other_tile] >= cycle)
      report($sformatf("%s: union %h taken before its other tile %0d registered", pass_name, data, other_tile));
    if (!handshake.exists(data))
      report($sformatf("%s: union %h taken but never sent", pass_name, data));
    else if (reg_cycle[other_tile] > handshake[data] + 1)
      held_unions++;
    if (final_pass) begin
      if (order_expected.size() == 0)
        report($sformatf("%s: union %h taken after every union of the pass", pass_name, data));
      else if (order_expected[0] != data)
        report($sformatf("%s: union %h (slice %0d, tile %0d) taken where %h (slice %0d, tile %0d) is next", pass_name,
                         data, data[16:14], own_tile, order_expected[0], order_expected[0][16:14],
                         order_expected[0][6:4]));
      else
        void'(order_expected.pop_front());
    end
    if (unite(live_root, a, b)) begin
      edges_expected.push_back(data);
      edges_accepted.push_back(data);
    end
    taken_cycle.push_back(cycle);
    taken_tile.push_back(own_tile);
    last_union = cycle;
  endfunction

  function automatic void note_reg(int tile, bit with_union);
    if (reg_cycle[tile] >= 0)
      report($sformatf("%s: second REG of tile %0d taken", pass_name, tile));
    reg_cycle[tile] = cycle;
    if (with_union)
      reg_with_union++;
  endfunction

  function automatic bit in_flight(int taken);
    foreach (taken_cycle[i]) begin
      if (taken_cycle[i] == taken && taken_tile[i] != LATE_TILE)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void note_edge(logic [19:0] data);
    if (edges_expected.size() == 0)
      report($sformatf("%s: union %h accepted in the update stage, none expected", pass_name, data));
    else if (edges_expected[0] != data)
      report($sformatf("%s: union %h accepted in the update stage, expected %h", pass_name, data, edges_expected[0]));
    else
      void'(edges_expected.pop_front());
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      bit union_now;
      bit reg_now;
      union_now = dut.u_table.union_valid;
      reg_now = dut.u_table.reg_valid;

      // a late REG while unions of other tiles are in the read and update stages
      if (reg_now && int'(dut.u_table.reg_tile) == LATE_TILE && in_flight(cycle - 1) && in_flight(cycle - 2))
        late_reg_in_flight++;

      if (union_now)
        note_union({dut.u_table.union_tag, dut.u_table.union_b, dut.u_table.union_a});
      if (reg_now)
        note_reg(int'(dut.u_table.reg_tile), union_now);
      if (dut.u_table.edge_valid)
        note_edge({dut.u_table.edge_tag, dut.u_table.edge_b, dut.u_table.edge_a});
      if (merge_error !== 1'b0)
        report($sformatf("%s: merge_error reads %b", pass_name, merge_error));
      if (answer_valid != '0)
        note_answers();
    end
  end

  // answers
  function automatic void note_answers();
    if (!pass_open || pass_answered || (answer_valid & ~members) != '0) begin
      report($sformatf("%s: answer valid %b outside the pass or to a tile that does not take part", pass_name,
                       answer_valid));
      return;
    end
    if (ends_left != 0 || script_left())
      report($sformatf("%s: answer before every tile sent END", pass_name));
    if (!final_pass) begin
      if (answer_valid != members)
        report($sformatf("%s: PARITY to tiles %b, expected %b in one cycle", pass_name, answer_valid, members));
      if (cycle < last_union + 4)
        report($sformatf("%s: PARITY at cycle %0d with the union taken at cycle %0d still in the update stage",
                         pass_name, cycle, last_union));
      else if (last_end + 2 < last_union + 4)
        parity_waits++;
      for (int k = 0; k < NUM_TILES; k++) begin
        if (answer_valid[k]) begin
          if (answer_type[k] != ANS_PARITY)
            report($sformatf("%s: tile %0d answer type %0d, expected PARITY", pass_name, k, answer_type[k]));
          else if (answer_data[k] !== expected_parity(k))
            report($sformatf("%s: tile %0d PARITY %h, expected %h", pass_name, k, answer_data[k],
                             expected_parity(k)));
        end
      end
      if (edges_expected.size() != 0)
        report($sformatf("%s: PARITY with %0d accepted unions not yet through the update stage", pass_name,
                         edges_expected.size()));
      pass_answered = 1'b1;
    end else if (answer_type[$clog2(NUM_TILES)'(first_tile(answer_valid))] == ANS_MARK_END) begin
      logic [15:0] expected [NUM_TILES][$];
      if (answer_valid != members)
        report($sformatf("%s: MARK_END to tiles %b, expected %b in one cycle", pass_name, answer_valid, members));
      if (order_expected.size() != 0)
        report($sformatf("%s: MARK_END with %0d unions never taken", pass_name, order_expected.size()));
      expected_marks(expected);
      for (int k = 0; k < NUM_TILES; k++) begin
        if (answer_valid[k] && answer_type[k] != ANS_MARK_END)
          report($sformatf("%s: tile %0d answer type %0d beside MARK_END", pass_name, k, answer_type[k]));
        marks[k].sort();
        expected[k].sort();
        if (marks[k] != expected[k])
          report($sformatf("%s: tile %0d marks %p, expected %p", pass_name, k, marks[k], expected[k]));
      end
      pass_answered = 1'b1;
    end else begin
      for (int k = 0; k < NUM_TILES; k++) begin
        if (answer_valid[k] && answer_type[k] != ANS_MARK)
          report($sformatf("%s: tile %0d answer type %0d, expected MARK", pass_name, k, answer_type[k]));
        else if (answer_valid[k])
          marks[k].push_back(answer_data[k]);
      end
    end
  endfunction

  function automatic int first_tile(logic [NUM_TILES-1:0] set);
    for (int k = 0; k < NUM_TILES; k++) begin
      if (set[k])
        return k;
    end
    return 0;
  endfunction

  function automatic bit script_left();
    for (int k = 0; k < NUM_TILES; k++) begin
      if (script[k].size() != 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // one pass: pass_start for a cycle, then the script from its cycle 0
  task automatic run_pass(string name, logic [NUM_TILES-1:0] pass_tiles, bit last);
    int waited = 0;
    @(negedge clk);
    pass_name = name;
    members = pass_tiles;
    final_pass = last;
    pass_answered = 1'b0;
    pass_open = 1'b1;
    origin = cycle;
    armed = 1'b1;
    tiles = pass_tiles;
    pass_start = 1'b1;
    pass_final = last;
    @(negedge clk);
    pass_start = 1'b0;
    pass_final = 1'b0;
    while (!(pass_answered && merge_idle) && waited < PASS_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!pass_answered)
      report($sformatf("%s: no answer within %0d cycles", name, PASS_CYCLES));
    else if (!merge_idle)
      report($sformatf("%s: arbiter not idle %0d cycles after its answer", name, PASS_CYCLES));
    if (script_left())
      report($sformatf("%s: beats never taken", name));
    if (!final_pass && merge_odd !== (expected_odd_any()))
      report($sformatf("%s: merge_odd reads %b, expected %b", name, merge_odd, expected_odd_any()));
    $display("merge order: %s answered, %0d unions, last union taken at %0d, cycle %0d", name, unions_sent.size(),
             last_union - origin, cycle - origin);
    pass_open = 1'b0;
    repeat (3)
      @(negedge clk);
  endtask

  function automatic logic expected_odd_any();
    logic any = 1'b0;
    for (int k = 0; k < NUM_TILES; k++) begin
      if (members[k])
        any |= (expected_parity(k) != '0);
    end
    return any;
  endfunction

  initial begin
    for (int k = 0; k < NUM_TILES; k++)
      reg_cycle[k] = -1;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (3)
      @(negedge clk);

    // ITER: tile 0's unions toward tile 1 are offered before tile 1's REG and
    // again in the cycle of tile 2's REG, which arrives with two unions of tile
    // 0 in the read and update stages. Tile 3's union toward tile 2 is held
    // until that REG, and its END comes while that union is still in the
    // pipeline, so PARITY waits for the update stage.
    clear_pass();
    add_reg(0, 6, 16'h000F, 16'h000D, 16'h0000);
    add_union(0, 7, 0, 1, 0, 0);
    add_union(0, 8, 2, 1, 0, 1);
    add_union(0, 8, 3, 1, 1, 1);
    add_end(0, 8);
    add_reg(1, 8, 16'h000F, 16'h0025, 16'h0002);
    add_union(1, 9, 0, 0, 2, 2);
    add_end(1, 9);
    add_reg(2, 11, 16'h0007, 16'h0003, 16'h0004);
    add_union(2, 12, 1, 1, 2, 0);
    add_end(2, 12);
    add_reg(3, 7, 16'h0007, 16'h0003, 16'h0000);
    add_union(3, 8, 1, 0, 1, 0);
    add_union(3, 9, 0, 2, 0, 0);
    add_end(3, 9);
    run_pass("iter with tile 0 toward tile 1", 8'h0F, 1'b0);

    // ITER with tiles 1 to 3 only: the same union twice in a row, the copy
    // rejected through the bypass, then a union into that odd class while the
    // copy is in the update stage, and a union held for the late tile
    clear_pass();
    add_reg(1, 6, 16'h0013, 16'h0010, 16'h0000);
    add_union(1, 7, 4, 3, 1, 1, 1);
    add_end(1, 7);
    add_reg(3, 6, 16'h0003, 16'h0001, 16'h0000);
    add_union(3, 7, 0, 1, 0, 0, 1);
    add_union(3, 7, 0, 1, 0, 0, 1, 1);
    add_union(3, 7, 0, 2, 0, 1);
    add_union(3, 8, 1, 2, 1, 1, 0, 2);
    add_end(3, 8);
    add_reg(2, 10, 16'h0003, 16'h0003, 16'h0000);
    add_union(2, 11, 0, 1, 0, 2, 1);
    add_union(2, 11, 1, 1, 1, 2, 1, 1);
    add_end(2, 11);
    run_pass("iter without tile 0", 8'h0E, 1'b0);

    // FINAL: tile 2 registers last, so tile 1's slice 1 union waits for tile
    // 2's slice 0 union
    clear_pass();
    add_reg(0, 6, 16'h000F, 16'h0005, 16'h0001);
    add_end(0, 7);
    add_reg(1, 6, 16'h000F, 16'h0003, 16'h0000);
    add_union(1, 7, 0, 0, 1, 1, 1);
    add_union(1, 7, 1, 0, 2, 2, 1);
    add_union(1, 7, 3, 0, 3, 2, 1, 1);
    add_end(1, 7);
    add_reg(3, 6, 16'h000F, 16'h0006, 16'h0000);
    add_union(3, 7, 0, 2, 0, 0, 1);
    add_union(3, 7, 1, 1, 1, 1);
    add_union(3, 7, 2, 2, 1, 3, 1);
    add_end(3, 7);
    add_reg(2, 12, 16'h0007, 16'h0007, 16'h0000);
    add_union(2, 13, 1, 1, 2, 0, 1);
    add_union(2, 13, 0, 0, 0, 2);
    add_end(2, 13);
    expect_final_order();
    run_pass("final", 8'h0F, 1'b1);

    // the interleavings that the take rule allows must have been reached
    if (!$test$plusargs("no_cover")) begin
      if (reg_with_union == 0)
        report("no REG taken in the cycle of a union");
      if (late_reg_in_flight == 0)
        report("no late REG taken with unions in the read and update stages");
      if (held_unions == 0)
        report("no union held until its other tile registered");
      if (parity_waits == 0)
        report("no PARITY that waited for the update stage");
    end
    finish_run();
  end

  function automatic void finish_run();
    $display("merge order: REG with a union %0d, late REG with unions in flight %0d, held unions %0d, PARITY waits %0d",
             reg_with_union, late_reg_in_flight, held_unions, parity_waits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("merge order: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // watchdog
  initial begin
    #1ns;
    while (cycle < WATCHDOG_CYCLES)
      @(posedge clk);
    report($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
