module ufd_vertex
  import ufd_pkg::*;
#(
  parameter int SLICE = 0,
  parameter int ROW = 0,
  parameter int COL = 0
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         clear_state,
  input  logic                         grow,
  input  logic                         settle_init,
  input  logic                         capture,
  input  logic                         flood_clear,
  input  logic                         assign_load,
  input  logic                         assign_hit,
  input  logic [3:0]                   assign_slot,
  input  logic                         odd_inject,
  input  logic                         slot_hold,
  input  logic                         bfs_init,
  input  logic                         strip_init,
  input  logic [1:0]                   scan_group,
  input  logic                         odd_apply,
  input  logic [SLOTS-1:0]             odd_bits,

  input  logic                         event_bit,
  input  logic                         active,
  input  logic                         joined_mark,
  input  logic                         west_cross,
  input  logic                         north_cross,
  input  logic                         east_boundary,
  input  logic                         east_cross,
  input  logic                         south_cross,
  input  logic                         future_boundary,
  input  logic [1:0]                   other_w,
  input  logic [1:0]                   other_n,
  input  logic [1:0]                   other_e,
  input  logic [1:0]                   other_s,

  input  logic [5:0][LABEL_W-1:0]      neighbour_label,
  input  logic                         full_e,
  input  logic                         full_s,
  input  logic                         full_tp,
  input  logic                         odd_w,
  input  logic                         odd_n,
  input  logic                         odd_tm,
  input  logic                         active_w,
  input  logic                         active_n,
  input  logic                         active_tm,
  input  logic [5:0]                   neighbour_needs_slot,
  input  logic [5:0]                   neighbour_bflag,
  input  logic [5:0]                   child,
  input  logic [5:0]                   neighbour_done,
  input  logic [5:0]                   neighbour_subtree_parity,

  output logic [LABEL_W-1:0]           label,
  output logic                         full_w,
  output logic                         full_n,
  output logic                         full_t,
  output logic                         odd,
  output logic                         needs_slot,
  output logic                         bflag,
  output logic [5:0]                   parent,
  output logic                         done,
  output logic                         subtree_parity,
  output logic                         changed,
  output logic                         root_request,
  output logic                         root_odd,
  output logic [3:0]                   reg_parity_hit,
  output logic [3:0]                   reg_bflag_hit,
  output logic                         slotted,
  output logic [3:0]                   slot,
  output logic [1:0]                   growth_w,
  output logic [1:0]                   growth_n,
  output logic [1:0]                   growth_e,
  output logic [1:0]                   growth_s,
  output logic                         mark_w,
  output logic                         mark_n,
  output logic                         mark_east,
  output logic                         mark_t
);

  localparam int INDEX = SLICE * SLICE_VERTS + ROW * TILE_COLS + COL;
  localparam logic [LABEL_W-1:0] LABEL_MAX = '1;
  localparam logic [LABEL_W-1:0] ODD_CODE = LABEL_MAX - 1'b1;
  localparam logic [LABEL_W-1:0] OWN_LABEL = LABEL_W'(INDEX);

  // neighbour directions
  localparam int DIR_W = 0;
  localparam int DIR_E = 1;
  localparam int DIR_N = 2;
  localparam int DIR_S = 3;
  localparam int DIR_TM = 4;
  localparam int DIR_TP = 5;

  localparam bit HAS_W = (COL > 0);
  localparam bit HAS_N = (ROW > 0);
  localparam bit HAS_T = (SLICE > 0);
  localparam bit HAS_F = (SLICE == WINDOW - 1);
  localparam bit HAS_EAST = (COL == 1) || (COL == 3);
  localparam bit HAS_SOUTH = (ROW == TILE_ROWS - 1);
  localparam bit EAST_EDGE = (COL == TILE_COLS - 1);

  logic [1:0]                          growth_t;
  logic [1:0]                          growth_f;
  logic [5:0]                          full;
  logic                                bound_w;
  logic                                bound_e;
  logic                                bound_f;
  logic                                bound_any;
  logic                                needs_slot_own;
  logic                                root;
  logic                                source;
  logic                                preset;
  logic [LABEL_W-1:0]                  preset_label;
  logic [5:0][LABEL_W-1:0]             masked;
  logic [LABEL_W-1:0]                  min_1;
  logic [LABEL_W-1:0]                  min_2;
  logic [LABEL_W-1:0]                  min_3;
  logic [LABEL_W-1:0]                  min_4;
  logic [LABEL_W-1:0]                  min_5;
  logic [LABEL_W-1:0]                  min_6;
  logic                                take_1;
  logic                                take_2;
  logic                                take_3;
  logic                                take_4;
  logic                                take_5;
  logic                                take_6;
  logic [5:0]                          takes;
  logic                                preset_q;
  logic [5:0]                          winner;
  logic                                children_done;
  logic                                children_parity;
  logic                                residual;

  function automatic logic [1:0] saturate(input logic [1:0] value, input logic [1:0] increment);
    logic [2:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return (sum >= 3'd2) ? 2'd2 : sum[1:0];
  endfunction

  // west edge: in-tile, west boundary or own half of the cross-tile edge
  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      growth_w <= 2'd0;
    end else if (grow) begin
      if (HAS_W) begin
        growth_w <= saturate(growth_w, (active && active_w) ? {1'b0, odd} + {1'b0, odd_w} : 2'd0);
      end else begin
        growth_w <= saturate(growth_w, {1'b0, active && odd});
      end
    end
  end

  // north edge: in-tile or own half of the cross-tile edge
  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      growth_n <= 2'd0;
    end else if (grow) begin
      if (HAS_N) begin
        growth_n <= saturate(growth_n, (active && active_n) ? {1'b0, odd} + {1'b0, odd_n} : 2'd0);
      end else begin
        growth_n <= saturate(growth_n, {1'b0, active && north_cross && odd});
      end
    end
  end

  // timelike edge to the older slice
  if (HAS_T) begin : g_time
    always_ff @(posedge clk) begin
      if (!rst_n || clear_state) begin
        growth_t <= 2'd0;
      end else if (grow) begin
        growth_t <= saturate(growth_t, (active && active_tm) ? {1'b0, odd} + {1'b0, odd_tm} : 2'd0);
      end
    end
  end else begin : g_no_time
    assign growth_t = 2'd0;
  end

  // future boundary edge of the newest slice
  if (HAS_F) begin : g_future
    always_ff @(posedge clk) begin
      if (!rst_n || clear_state) begin
        growth_f <= 2'd0;
      end else if (grow) begin
        growth_f <= saturate(growth_f, {1'b0, active && future_boundary && odd});
      end
    end
  end else begin : g_no_future
    assign growth_f = 2'd0;
  end

  // east boundary edge, or own half of the east cross-tile edge
  if (HAS_EAST) begin : g_east
    always_ff @(posedge clk) begin
      if (!rst_n || clear_state) begin
        growth_e <= 2'd0;
      end else if (grow) begin
        growth_e <= saturate(growth_e, {1'b0, active && (east_boundary || (EAST_EDGE && east_cross)) && odd});
      end
    end
  end else begin : g_no_east
    assign growth_e = 2'd0;
  end

  // own half of the south cross-tile edge
  if (HAS_SOUTH) begin : g_south
    always_ff @(posedge clk) begin
      if (!rst_n || clear_state) begin
        growth_s <= 2'd0;
      end else if (grow) begin
        growth_s <= saturate(growth_s, {1'b0, active && south_cross && odd});
      end
    end
  end else begin : g_no_south
    assign growth_s = 2'd0;
  end

  // full in-tile edges
  // A growth never holds 3, so its upper bit alone marks a full edge and saves a gate in the loop.
  assign full_w = HAS_W && growth_w[1];
  assign full_n = HAS_N && growth_n[1];
  assign full_t = HAS_T && growth_t[1];
  assign full[DIR_W] = full_w;
  assign full[DIR_E] = full_e;
  assign full[DIR_N] = full_n;
  assign full[DIR_S] = full_s;
  assign full[DIR_TM] = full_t;
  assign full[DIR_TP] = full_tp;

  // full boundary edges
  assign bound_w = !HAS_W && !west_cross && growth_w[1];
  assign bound_e = HAS_EAST && east_boundary && growth_e[1];
  assign bound_f = HAS_F && growth_f[1];
  assign bound_any = bound_w || bound_e || bound_f;

  // cross-tile activity for the slot rule
  always_comb begin
    needs_slot_own = 1'b0;
    if (!HAS_W && west_cross && ((growth_w != 2'd0) || (other_w != 2'd0))) begin
      needs_slot_own = 1'b1;
    end
    if (!HAS_N && north_cross && ((growth_n != 2'd0) || (other_n != 2'd0))) begin
      needs_slot_own = 1'b1;
    end
    if (EAST_EDGE && east_cross && ((growth_e != 2'd0) || (other_e != 2'd0))) begin
      needs_slot_own = 1'b1;
    end
    if (HAS_SOUTH && south_cross && ((growth_s != 2'd0) || (other_s != 2'd0))) begin
      needs_slot_own = 1'b1;
    end
    needs_slot_own = needs_slot_own && active;
  end

  // piece flags spread over full edges
  // needs_slot holds in EXCHANGE, whose inbound halves belong to the next pass, so that it does not depend
  // on how long the array's gate stays open there.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      needs_slot <= 1'b0;
    end else if (!slot_hold) begin
      needs_slot <= needs_slot || needs_slot_own || ((full & neighbour_needs_slot) != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      bflag <= 1'b0;
    end else begin
      bflag <= bflag || bound_any || ((full & neighbour_bflag) != 6'd0);
    end
  end

  assign root = (parent == 6'd0);
  assign source = bound_any || (root && !bflag);
  assign root_request = root && needs_slot;
  assign root_odd = root && !needs_slot && subtree_parity && !bflag;

  // label presets, all off the loop
  // After the settle the label register carries what the label vertex floods over its piece: the
  // slot number (upper bits zero), ODD_CODE for an odd piece without a slot, or all ones.
  always_comb begin
    preset = 1'b1;
    preset_label = LABEL_MAX;
    if (!rst_n || clear_state || flood_clear) begin
      preset_label = LABEL_MAX;
    end else if (settle_init) begin
      preset_label = OWN_LABEL;
    end else if (bfs_init) begin
      preset_label = source ? '0 : LABEL_MAX;
    end else if (assign_load && root && assign_hit) begin
      preset_label = LABEL_W'(assign_slot);
    end else if (odd_inject && root_odd) begin
      preset_label = ODD_CODE;
    end else begin
      preset = 1'b0;
    end
  end

  // seven-way minimum, ties to the earlier input in the order self, W, E, N, S, T-, T+
  for (genvar d = 0; d < 6; d++) begin : g_mask
    assign masked[d] = neighbour_label[d] | {LABEL_W{!full[d]}};
  end

  assign take_1 = (masked[DIR_W] < label);
  assign min_1 = take_1 ? masked[DIR_W] : label;
  assign take_2 = (masked[DIR_N] < masked[DIR_E]);
  assign min_2 = take_2 ? masked[DIR_N] : masked[DIR_E];
  assign take_3 = (masked[DIR_TM] < masked[DIR_S]);
  assign min_3 = take_3 ? masked[DIR_TM] : masked[DIR_S];
  assign take_4 = (min_2 < min_1);
  assign min_4 = take_4 ? min_2 : min_1;
  assign take_5 = (masked[DIR_TP] < min_3);
  assign min_5 = take_5 ? masked[DIR_TP] : min_3;
  assign take_6 = (min_5 < min_4);
  assign min_6 = take_6 ? min_5 : min_4;

  always_ff @(posedge clk) begin
    label <= preset ? preset_label : min_6;
  end

  // parent in the spanning tree of the last settle or wave
  // The compare results are registered and decoded a cycle later, so that the parent takes no
  // logic after the last compare and the label loop stays the longest path of the vertex.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      takes <= '0;
      preset_q <= 1'b1;
    end else begin
      takes <= {take_6, take_5, take_4, take_3, take_2, take_1};
      preset_q <= preset;
    end
  end

  assign winner[DIR_W] = !takes[5] && !takes[3] && takes[0];
  assign winner[DIR_E] = !takes[5] && takes[3] && !takes[1];
  assign winner[DIR_N] = !takes[5] && takes[3] && takes[1];
  assign winner[DIR_S] = takes[5] && !takes[4] && !takes[2];
  assign winner[DIR_TM] = takes[5] && !takes[4] && takes[2];
  assign winner[DIR_TP] = takes[5] && takes[4];

  assign changed = !preset_q && (winner != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state || settle_init || bfs_init) begin
      parent <= 6'd0;
    end else if (capture && changed) begin
      parent <= winner;
    end
  end

  // stripping from the leaves up
  assign children_done = ((child & ~neighbour_done) == 6'd0);
  assign children_parity = ^(child & neighbour_subtree_parity);
  assign residual = event_bit ^ joined_mark;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state || strip_init) begin
      done <= 1'b0;
      subtree_parity <= 1'b0;
    end else if (!done && children_done) begin
      done <= 1'b1;
      subtree_parity <= residual ^ children_parity;
    end
  end

  // odd flag of the cluster from the merge answer
  assign slotted = (label[LABEL_W-1:4] == '0);
  assign slot = label[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else if (clear_state) begin
      odd <= event_bit && active;
    end else if (odd_apply) begin
      if (!slotted) begin
        odd <= (label == ODD_CODE);
      end else begin
        odd <= odd_bits[slot];
      end
    end
  end

  // registration scan, four slots a cycle
  for (genvar j = 0; j < 4; j++) begin : g_scan
    assign reg_parity_hit[j] = root && slotted && (slot == {scan_group, 2'(j)}) && subtree_parity;
    assign reg_bflag_hit[j] = root && slotted && (slot == {scan_group, 2'(j)}) && bflag;
  end

  // corrections on owned edges
  if (HAS_W) begin : g_mark_w
    assign mark_w = (parent[DIR_W] && subtree_parity) || (child[DIR_W] && neighbour_subtree_parity[DIR_W]);
  end else begin : g_mark_bound_w
    assign mark_w = root && subtree_parity && bound_w;
  end

  if (HAS_N) begin : g_mark_n
    assign mark_n = (parent[DIR_N] && subtree_parity) || (child[DIR_N] && neighbour_subtree_parity[DIR_N]);
  end else begin : g_no_mark_n
    assign mark_n = 1'b0;
  end

  if (HAS_T) begin : g_mark_t
    assign mark_t = (parent[DIR_TM] && subtree_parity) || (child[DIR_TM] && neighbour_subtree_parity[DIR_TM]);
  end else begin : g_no_mark_t
    assign mark_t = 1'b0;
  end

  assign mark_east = root && subtree_parity && bound_e && !bound_w;

endmodule
