module ufd_merge
  import ufd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [NUM_TILES-1:0]                tiles,
  input  logic                                pass_start,
  input  logic                                pass_final,

  input  logic [NUM_TILES-1:0]                tile_mrg_o_valid,
  output logic [NUM_TILES-1:0]                tile_mrg_o_ready,
  input  logic [NUM_TILES-1:0][1:0]           tile_mrg_o_type,
  input  logic [NUM_TILES-1:0][HALO_W-1:0]    tile_mrg_o_data,
  output logic [NUM_TILES-1:0]                tile_mrg_i_valid,
  output logic [NUM_TILES-1:0][1:0]           tile_mrg_i_type,
  output logic [NUM_TILES-1:0][15:0]          tile_mrg_i_data,

  output logic                                merge_idle,
  output logic                                merge_odd,
  output logic                                merge_error
);

  localparam int UNION_W = 20;

  logic                         start;
  logic                         start_final;
  logic [NUM_TILES-1:0]         members;
  logic                         pass_active;
  logic                         final_pass;
  logic                         forest_started;
  logic [NUM_TILES-1:0]         reg_done;
  logic [NUM_TILES-1:0]         got_end;
  logic                         merge_on;
  logic                         merge_clk;

  // input buffers, two entries per tile, only the head can hold a REG
  logic [NUM_TILES-1:0]         head_valid;
  logic [1:0]                   head_type [NUM_TILES];
  logic [HALO_W-1:0]            head_data [NUM_TILES];
  logic [NUM_TILES-1:0]         second_valid;
  logic [1:0]                   second_type [NUM_TILES];
  logic [UNION_W-1:0]           second_data [NUM_TILES];
  logic [NUM_TILES-1:0]         take_in;
  logic [NUM_TILES-1:0]         pop;
  logic [NUM_TILES-1:0]         ready_next;

  // select stage
  logic [NUM_TILES-1:0]         head_reg;
  logic [NUM_TILES-1:0]         head_union;
  logic [NUM_TILES-1:0]         head_end;
  logic [NUM_TILES-1:0]         bad;
  logic [NUM_TILES-1:0]         reg_pick;
  logic [NUM_TILES-1:0]         ended;
  logic [NUM_TILES-1:0]         union_ready;
  logic [NUM_TILES-1:0]         union_wins;
  logic                         union_rule;
  logic                         take_reg;
  logic                         take_union;
  logic [2:0]                   reg_tile;
  logic [HALO_W-1:0]            reg_data;
  logic [UNION_W-1:0]           union_data;
  logic                         all_ended;
  logic                         drained;

  // table and forest
  logic                         table_busy;
  logic                         table_error;
  logic                         edge_valid;
  logic [SLOT_W-1:0]            edge_a;
  logic [SLOT_W-1:0]            edge_b;
  logic [5:0]                   edge_tag;
  logic [TABLE_SIZE-1:0]        odd;
  logic [TABLE_SIZE-1:0]        cluster_root;
  logic [TABLE_SIZE-1:0]        cluster_parity;
  logic [TABLE_SIZE-1:0]        cluster_bflag;
  logic [TABLE_SIZE-1:0]        member;
  logic                         probe_valid;
  logic [SLOT_W-1:0]            probe_root;
  logic                         edge_room;
  logic                         building;
  logic                         mark_valid;
  logic [2:0]                   mark_child_tile;
  logic [2:0]                   mark_parent_tile;
  logic [5:0]                   mark_tag;
  logic                         forest_done;
  logic [2:0]                   owner_tile;
  logic [2:0]                   other_tile;

  // pass state, the start and the tile set are registered here because the start clears every entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_final <= 1'b0;
      members <= '0;
    end else begin
      start <= pass_start;
      start_final <= pass_final;
      if (pass_start) begin
        members <= tiles;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      final_pass <= 1'b0;
      forest_started <= 1'b0;
    end else if (start) begin
      pass_active <= 1'b1;
      final_pass <= start_final;
      forest_started <= 1'b0;
    end else if (drained && !final_pass) begin
      pass_active <= 1'b0;
    end else if (drained && !forest_started) begin
      forest_started <= 1'b1;
    end else if (forest_done && pass_active) begin
      pass_active <= 1'b0;
    end
  end

  assign merge_idle = !pass_active && !start;

  // pass clock
  // A beat outside a pass is still dropped and flagged through the valid flags,
  // which stay on clk, but its type and data are not kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_on <= 1'b1;
    end else begin
      merge_on <= pass_start || start || pass_active;
    end
  end

  ufd_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_on),
    .scan_enable(scan_en),
    .gated_clk(merge_clk)
  );

  // input buffers
  assign take_in = tile_mrg_o_valid & tile_mrg_o_ready;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      if (!rst_n) begin
        head_valid[k] <= 1'b0;
        second_valid[k] <= 1'b0;
      end else if (pop[k]) begin
        head_valid[k] <= second_valid[k] || take_in[k];
        second_valid[k] <= second_valid[k] && take_in[k];
      end else if (take_in[k]) begin
        head_valid[k] <= 1'b1;
        second_valid[k] <= head_valid[k];
      end
    end
  end

  always_ff @(posedge merge_clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      if (pop[k] && second_valid[k]) begin
        head_type[k] <= second_type[k];
        head_data[k] <= {(HALO_W - UNION_W)'(0), second_data[k]};
      end else if (take_in[k] && (pop[k] || !head_valid[k])) begin
        head_type[k] <= tile_mrg_o_type[k];
        head_data[k] <= tile_mrg_o_data[k];
      end
      if (take_in[k] && (pop[k] ? second_valid[k] : head_valid[k])) begin
        second_type[k] <= tile_mrg_o_type[k];
        second_data[k] <= tile_mrg_o_data[k][UNION_W-1:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      ready_next[k] = (2'(head_valid[k]) + 2'(second_valid[k]) + 2'(take_in[k]) - 2'(pop[k])) < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_mrg_o_ready <= '0;
    end else begin
      tile_mrg_o_ready <= ready_next;
    end
  end

  // head checks, a beat that breaks the pass rules is dropped and flagged
  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      head_reg[k] = head_valid[k] && (head_type[k] == MRG_REG);
      head_union[k] = head_valid[k] && (head_type[k] == MRG_UNION);
      head_end[k] = head_valid[k] && (head_type[k] == MRG_END);
      bad[k] = head_valid[k]
            && (!pass_active
             || !members[k]
             || (head_type[k] == 2'd3)
             || (head_reg[k] && reg_done[k])
             || (!head_reg[k] && (!reg_done[k] || got_end[k])));
      ended[k] = got_end[k] || (head_end[k] && !bad[k]);
    end
  end

  // select: a REG at once, lowest tile first
  assign reg_pick = (head_reg & ~bad) & (~(head_reg & ~bad) + 1'b1);
  assign take_reg = (reg_pick != '0);

  always_comb begin
    reg_tile = '0;
    reg_data = '0;
    for (int k = 0; k < NUM_TILES; k++) begin
      if (reg_pick[k]) begin
        reg_tile = reg_tile | 3'(k);
        reg_data = reg_data | head_data[k];
      end
    end
  end

  // select: unions
  // An ITER pass takes the lowest tile's union whose other tile has registered,
  // because its classes and parities do not depend on the order. The final pass
  // waits until every tile has registered and shows a union or END, and takes
  // the smallest (slice, tile), which the forest needs.
  always_comb begin
    union_rule = 1'b1;
    for (int k = 0; k < NUM_TILES; k++) begin
      if (final_pass && members[k] && !(reg_done[k] && ((head_union[k] && !bad[k]) || ended[k]))) begin
        union_rule = 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      union_ready[k] = head_union[k] && !bad[k] && (final_pass || reg_done[head_data[k][13:11]] || !members[head_data[k][13:11]]);
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      union_wins[k] = union_ready[k];
      for (int j = 0; j < NUM_TILES; j++) begin
        if ((j != k) && union_ready[j]) begin
          if (final_pass ? ((head_data[j][16:14] < head_data[k][16:14]) || ((head_data[j][16:14] == head_data[k][16:14]) && (j < k))) : (j < k)) begin
            union_wins[k] = 1'b0;
          end
        end
      end
    end
  end

  assign take_union = union_rule && (union_wins != '0) && edge_room;

  always_comb begin
    union_data = '0;
    for (int k = 0; k < NUM_TILES; k++) begin
      if (union_wins[k]) begin
        union_data = union_data | head_data[k][UNION_W-1:0];
      end
    end
  end

  assign pop = bad | (head_end & ~bad) | reg_pick | ({NUM_TILES{take_union}} & union_wins);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      reg_done <= '0;
      got_end <= '0;
    end else begin
      reg_done <= reg_done | reg_pick;
      got_end <= got_end | (head_end & ~bad);
    end
  end

  always_comb begin
    all_ended = 1'b1;
    for (int k = 0; k < NUM_TILES; k++) begin
      if (members[k] && !ended[k]) begin
        all_ended = 1'b0;
      end
    end
  end

  assign drained = pass_active && all_ended && !table_busy && !building;

  // root table: read and update stages
  ufd_merge_table u_table (
    .clk(merge_clk),
    .rst_n(rst_n),
    .clear(start),
    .reg_valid(take_reg),
    .reg_tile(reg_tile),
    .reg_slotted(reg_data[15:0]),
    .reg_parity(reg_data[31:16]),
    .reg_bflag(reg_data[47:32]),
    .union_valid(take_union),
    .union_a(union_data[6:0]),
    .union_b(union_data[13:7]),
    .union_tag(union_data[19:14]),
    .probe_valid(probe_valid),
    .probe_root(probe_root),
    .busy(table_busy),
    .error(table_error),
    .edge_valid(edge_valid),
    .edge_a(edge_a),
    .edge_b(edge_b),
    .edge_tag(edge_tag),
    .odd(odd),
    .cluster_root(cluster_root),
    .cluster_parity(cluster_parity),
    .cluster_bflag(cluster_bflag),
    .member(member)
  );

  // forest of joining edges in the final pass
  ufd_merge_forest u_forest (
    .clk(merge_clk),
    .rst_n(rst_n),
    .clear(start),
    .record(final_pass),
    .reg_valid(take_reg),
    .reg_tile(reg_tile),
    .reg_slotted(reg_data[15:0]),
    .reg_parity(reg_data[31:16]),
    .reg_bflag(reg_data[47:32]),
    .edge_valid(edge_valid),
    .edge_a(edge_a),
    .edge_b(edge_b),
    .edge_tag(edge_tag),
    .edge_room(edge_room),
    .building(building),
    .start(drained && final_pass && !forest_started),
    .cluster_root(cluster_root),
    .cluster_parity(cluster_parity),
    .cluster_bflag(cluster_bflag),
    .member(member),
    .probe_valid(probe_valid),
    .probe_root(probe_root),
    .mark_valid(mark_valid),
    .mark_child_tile(mark_child_tile),
    .mark_parent_tile(mark_parent_tile),
    .mark_tag(mark_tag),
    .done(forest_done)
  );

  // answers: parity after an iteration, marks to both ends after the final pass
  // The owner of a joining edge is the east or south tile, which has the larger index.
  assign owner_tile = (mark_child_tile > mark_parent_tile) ? mark_child_tile : mark_parent_tile;
  assign other_tile = (mark_child_tile > mark_parent_tile) ? mark_parent_tile : mark_child_tile;

  always_ff @(posedge merge_clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      if (!rst_n) begin
        tile_mrg_i_valid[k] <= 1'b0;
        tile_mrg_i_type[k] <= ANS_PARITY;
        tile_mrg_i_data[k] <= '0;
      end else if (drained && !final_pass) begin
        tile_mrg_i_valid[k] <= members[k];
        tile_mrg_i_type[k] <= ANS_PARITY;
        tile_mrg_i_data[k] <= odd[SLOTS * k +: SLOTS];
      end else if (mark_valid && (owner_tile == 3'(k))) begin
        tile_mrg_i_valid[k] <= 1'b1;
        tile_mrg_i_type[k] <= ANS_MARK;
        tile_mrg_i_data[k] <= {9'd0, mark_tag[5:4], 1'b0, mark_tag[3], mark_tag[2:0]};
      end else if (mark_valid && (other_tile == 3'(k))) begin
        tile_mrg_i_valid[k] <= 1'b1;
        tile_mrg_i_type[k] <= ANS_MARK;
        tile_mrg_i_data[k] <= {9'd0, mark_tag[5:4], 1'b1, mark_tag[3], mark_tag[2:0]};
      end else if (forest_done && pass_active) begin
        tile_mrg_i_valid[k] <= members[k];
        tile_mrg_i_type[k] <= ANS_MARK_END;
        tile_mrg_i_data[k] <= '0;
      end else begin
        tile_mrg_i_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      merge_odd <= 1'b0;
    end else if (drained && !final_pass) begin
      merge_odd <= (odd != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_error <= 1'b0;
    end else begin
      merge_error <= (bad != '0) || table_error;
    end
  end

endmodule
