module ufd_tile
  import ufd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [2:0]                   tile_id,

  input  logic                         ctl_valid,
  input  logic [2:0]                   ctl_op,
  input  logic [3:0]                   ctl_dist,
  input  logic                         ctl_flush,
  input  logic [SLICE_VERTS-1:0]       syn_events,
  input  logic [STAMP_W-1:0]           syn_stamp,
  input  logic                         syn_filled,

  output logic                         sts_done,
  output logic                         sts_odd,
  output logic                         sts_overflow,
  output logic                         sts_error,

  output logic                         mrg_o_valid,
  input  logic                         mrg_o_ready,
  output logic [1:0]                   mrg_o_type,
  output logic [HALO_W-1:0]            mrg_o_data,
  input  logic                         mrg_i_valid,
  input  logic [1:0]                   mrg_i_type,
  input  logic [15:0]                  mrg_i_data,

  output logic                         cor_valid,
  input  logic                         cor_ready,
  output logic [31:0]                  cor_data,
  output logic [3:0]                   cor_east,
  output logic [15:0]                  cor_time,
  output logic [STAMP_W-1:0]           cor_stamp,

  output logic                         halo_n_o_valid,
  input  logic                         halo_n_o_ready,
  output logic [HALO_W-1:0]            halo_n_o_data,
  output logic [STAMP_W-1:0]           halo_n_o_stamp,
  input  logic                         halo_n_i_valid,
  output logic                         halo_n_i_ready,
  input  logic [HALO_W-1:0]            halo_n_i_data,
  input  logic [STAMP_W-1:0]           halo_n_i_stamp,

  output logic                         halo_e_o_valid,
  input  logic                         halo_e_o_ready,
  output logic [HALO_W-1:0]            halo_e_o_data,
  output logic [STAMP_W-1:0]           halo_e_o_stamp,
  input  logic                         halo_e_i_valid,
  output logic                         halo_e_i_ready,
  input  logic [HALO_W-1:0]            halo_e_i_data,
  input  logic [STAMP_W-1:0]           halo_e_i_stamp,

  output logic                         halo_s_o_valid,
  input  logic                         halo_s_o_ready,
  output logic [HALO_W-1:0]            halo_s_o_data,
  output logic [STAMP_W-1:0]           halo_s_o_stamp,
  input  logic                         halo_s_i_valid,
  output logic                         halo_s_i_ready,
  input  logic [HALO_W-1:0]            halo_s_i_data,
  input  logic [STAMP_W-1:0]           halo_s_i_stamp,

  output logic                         halo_w_o_valid,
  input  logic                         halo_w_o_ready,
  output logic [HALO_W-1:0]            halo_w_o_data,
  output logic [STAMP_W-1:0]           halo_w_o_stamp,
  input  logic                         halo_w_i_valid,
  output logic                         halo_w_i_ready,
  input  logic [HALO_W-1:0]            halo_w_i_data,
  input  logic [STAMP_W-1:0]           halo_w_i_stamp,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [TILE_CHAINS-1:0]       scan_in,
  output logic [TILE_CHAINS-1:0]       scan_out
);

  localparam logic [LABEL_W-1:0] LABEL_MAX = '1;

  // halo sides in the order of the merge mark beat
  localparam int SIDE_W = 0;
  localparam int SIDE_N = 1;
  localparam int SIDE_E = 2;
  localparam int SIDE_S = 3;

  // control
  logic                                clear_state;
  logic                                grow;
  logic                                settle_init;
  logic                                capture;
  logic                                flood_clear;
  logic                                odd_inject;
  logic                                slot_hold;
  logic                                bfs_init;
  logic                                strip_init;
  logic                                odd_apply;
  logic                                shift;
  logic                                clear_window;
  logic                                assign_start;
  logic                                scan_start;
  logic                                answer_load;
  logic                                mark_load;
  logic                                cor_capture;
  logic [WINDOW-1:0]                   array_on;
  logic                                peel_on;
  logic                                peel_clk;
  logic [15:0]                         merge_data;
  logic                                exchange_start;
  logic                                union_start;
  logic                                union_enable;
  logic                                union_ready;
  logic                                union_valid;
  logic [19:0]                         union_data;
  logic                                union_finished;

  // loader
  logic [2:0]                          tile_index;
  logic [VERTS-1:0]                    events;
  logic [VERTS-1:0]                    active;
  logic [WINDOW-1:0][STAMP_W-1:0]      stamps;
  logic                                future_boundary;
  logic                                west_cross;
  logic                                north_cross;
  logic                                east_cross;
  logic                                south_cross;
  logic [TILE_ROWS*2-1:0]              east_boundary;

  // peel
  logic [WINDOW-1:0]                   assign_load;
  logic [SLICE_VERTS-1:0]              assign_hit;
  logic [SLICE_VERTS-1:0][3:0]         assign_slot;
  logic                                assign_done;
  logic                                overflow;
  logic [1:0]                          scan_group;
  logic                                scan_done;
  logic [HALO_W-1:0]                   registration;
  logic [SLOTS-1:0]                    odd_bits;
  logic [VERTS-1:0]                    joined_mark;

  // vertices
  logic [VERTS-1:0][LABEL_W-1:0]       label;
  logic [VERTS-1:0]                    full_w;
  logic [VERTS-1:0]                    full_n;
  logic [VERTS-1:0]                    full_t;
  logic [VERTS-1:0]                    odd;
  logic [VERTS-1:0]                    needs_slot;
  logic [VERTS-1:0]                    bflag;
  logic [VERTS-1:0][5:0]               parent;
  logic [VERTS-1:0]                    done;
  logic [VERTS-1:0]                    subtree_parity;
  logic [VERTS-1:0]                    changed;
  logic [VERTS-1:0]                    root_request;
  logic [VERTS-1:0]                    root_odd;
  logic [VERTS-1:0][3:0]               reg_parity_hit;
  logic [VERTS-1:0][3:0]               reg_bflag_hit;
  logic [VERTS-1:0]                    slotted;
  logic [VERTS-1:0][3:0]               slot;
  logic [VERTS-1:0][1:0]               growth_w;
  logic [VERTS-1:0][1:0]               growth_n;
  logic [VERTS-1:0][1:0]               growth_e;
  logic [VERTS-1:0][1:0]               growth_s;
  logic [VERTS-1:0]                    mark_w;
  logic [VERTS-1:0]                    mark_n;
  logic [VERTS-1:0]                    mark_east;
  logic [VERTS-1:0]                    mark_t;

  // halo
  logic [3:0][WINDOW-1:0][HALO_W-1:0]  halo_out;
  logic [3:0][WINDOW-1:0][3:0]         edge_active;
  logic [3:0][WINDOW-1:0][3:0][1:0]    other_growth;
  logic [1:0][WINDOW-1:0][3:0]         other_slotted;
  logic [1:0][WINDOW-1:0][3:0][3:0]    other_slot;
  logic                                halo_out_done;
  logic                                halo_in_done;
  logic                                halo_error;
  logic [WINDOW-1:0][3:0][1:0]         w_growth;
  logic [WINDOW-1:0][3:0]              w_slotted;
  logic [WINDOW-1:0][3:0][3:0]         w_slot;
  logic [WINDOW-1:0][3:0][1:0]         n_growth;
  logic [WINDOW-1:0][3:0]              n_slotted;
  logic [WINDOW-1:0][3:0][3:0]         n_slot;

  ufd_tile_ctrl u_ctrl (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .ctl_valid                        (ctl_valid),
    .ctl_op                           (ctl_op),
    .mrg_i_valid                      (mrg_i_valid),
    .mrg_i_type                       (mrg_i_type),
    .mrg_i_data                       (mrg_i_data),
    .merge_data                       (merge_data),
    .changed                          (changed),
    .done                             (done),
    .root_odd                         (root_odd),
    .assign_done                      (assign_done),
    .scan_done                        (scan_done),
    .overflow                         (overflow),
    .registration                     (registration),
    .cor_valid                        (cor_valid),
    .union_valid                      (union_valid),
    .union_data                       (union_data),
    .union_finished                   (union_finished),
    .union_start                      (union_start),
    .union_enable                     (union_enable),
    .union_ready                      (union_ready),
    .halo_out_done                    (halo_out_done),
    .halo_in_done                     (halo_in_done),
    .halo_error                       (halo_error),
    .exchange_start                   (exchange_start),
    .shift                            (shift),
    .clear_window                     (clear_window),
    .clear_state                      (clear_state),
    .grow                             (grow),
    .settle_init                      (settle_init),
    .capture                          (capture),
    .flood_clear                      (flood_clear),
    .odd_inject                       (odd_inject),
    .slot_hold                        (slot_hold),
    .bfs_init                         (bfs_init),
    .strip_init                       (strip_init),
    .odd_apply                        (odd_apply),
    .assign_start                     (assign_start),
    .scan_start                       (scan_start),
    .answer_load                      (answer_load),
    .mark_load                        (mark_load),
    .cor_capture                      (cor_capture),
    .array_on                         (array_on),
    .peel_on                          (peel_on),
    .sts_done                         (sts_done),
    .sts_odd                          (sts_odd),
    .sts_overflow                     (sts_overflow),
    .sts_error                        (sts_error),
    .mrg_o_valid                      (mrg_o_valid),
    .mrg_o_ready                      (mrg_o_ready),
    .mrg_o_type                       (mrg_o_type),
    .mrg_o_data                       (mrg_o_data)
  );

  ufd_loader u_loader (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .tile_id                          (tile_id),
    .ctl_dist                         (ctl_dist),
    .ctl_flush                        (ctl_flush),
    .syn_events                       (syn_events),
    .syn_stamp                        (syn_stamp),
    .syn_filled                       (syn_filled),
    .shift                            (shift),
    .clear                            (clear_window),
    .carry_write                      (cor_capture),
    .carry_bits                       (mark_t[SLICE_VERTS +: SLICE_VERTS]),
    .tile_index                       (tile_index),
    .events                           (events),
    .active                           (active),
    .stamps                           (stamps),
    .future_boundary                  (future_boundary),
    .west_cross                       (west_cross),
    .north_cross                      (north_cross),
    .east_cross                       (east_cross),
    .south_cross                      (south_cross),
    .east_boundary                    (east_boundary)
  );

  ufd_clock_gate u_peel_gate (
    .clk                              (clk),
    .enable                           (peel_on),
    .scan_enable                      (scan_en),
    .gated_clk                        (peel_clk)
  );

  ufd_peel u_peel (
    .clk                              (peel_clk),
    .rst_n                            (rst_n),
    .clear_state                      (clear_state),
    .assign_start                     (assign_start),
    .scan_start                       (scan_start),
    .answer_load                      (answer_load),
    .mark_load                        (mark_load),
    .cor_capture                      (cor_capture),
    .merge_data                       (merge_data),
    .west_cross                       (west_cross),
    .north_cross                      (north_cross),
    .root_request                     (root_request),
    .reg_parity_hit                   (reg_parity_hit),
    .reg_bflag_hit                    (reg_bflag_hit),
    .mark_w                           (mark_w),
    .mark_n                           (mark_n),
    .mark_east                        (mark_east),
    .mark_time                        (mark_t[SLICE_VERTS +: SLICE_VERTS]),
    .commit_stamp                     (stamps[0]),
    .assign_load                      (assign_load),
    .assign_hit                       (assign_hit),
    .assign_slot                      (assign_slot),
    .assign_done                      (assign_done),
    .overflow                         (overflow),
    .scan_group                       (scan_group),
    .scan_done                        (scan_done),
    .registration                     (registration),
    .odd_bits                         (odd_bits),
    .joined_mark                      (joined_mark),
    .cor_valid                        (cor_valid),
    .cor_ready                        (cor_ready),
    .cor_data                         (cor_data),
    .cor_east                         (cor_east),
    .cor_time                         (cor_time),
    .cor_stamp                        (cor_stamp)
  );

  // vertex array, index slice * 16 + row * 4 + column
  for (genvar s = 0; s < WINDOW; s++) begin : g_slice
    logic slice_clk;

    ufd_clock_gate u_slice_gate (
      .clk                            (clk),
      .enable                         (array_on[s]),
      .scan_enable                    (scan_en),
      .gated_clk                      (slice_clk)
    );

    for (genvar lr = 0; lr < TILE_ROWS; lr++) begin : g_row
      for (genvar lc = 0; lc < TILE_COLS; lc++) begin : g_col
        localparam int V = s * SLICE_VERTS + lr * TILE_COLS + lc;
        localparam int P = lr * TILE_COLS + lc;
        localparam bit HAS_W = (lc > 0);
        localparam bit HAS_E = (lc < TILE_COLS - 1);
        localparam bit HAS_N = (lr > 0);
        localparam bit HAS_S = (lr < TILE_ROWS - 1);
        localparam bit HAS_TM = (s > 0);
        localparam bit HAS_TP = (s < WINDOW - 1);
        localparam int V_W = HAS_W ? V - 1 : V;
        localparam int V_E = HAS_E ? V + 1 : V;
        localparam int V_N = HAS_N ? V - TILE_COLS : V;
        localparam int V_S = HAS_S ? V + TILE_COLS : V;
        localparam int V_TM = HAS_TM ? V - SLICE_VERTS : V;
        localparam int V_TP = HAS_TP ? V + SLICE_VERTS : V;

        logic [5:0][LABEL_W-1:0]       neighbour_label;
        logic [5:0]                    neighbour_needs_slot;
        logic [5:0]                    neighbour_bflag;
        logic [5:0]                    neighbour_done;
        logic [5:0]                    neighbour_subtree_parity;
        logic [5:0]                    child;
        logic [5:0]                    exists;

        assign exists = {HAS_TP, HAS_TM, HAS_S, HAS_N, HAS_E, HAS_W};
        assign neighbour_label[0] = HAS_W ? label[V_W] : LABEL_MAX;
        assign neighbour_label[1] = HAS_E ? label[V_E] : LABEL_MAX;
        assign neighbour_label[2] = HAS_N ? label[V_N] : LABEL_MAX;
        assign neighbour_label[3] = HAS_S ? label[V_S] : LABEL_MAX;
        assign neighbour_label[4] = HAS_TM ? label[V_TM] : LABEL_MAX;
        assign neighbour_label[5] = HAS_TP ? label[V_TP] : LABEL_MAX;
        assign neighbour_needs_slot = exists & {needs_slot[V_TP], needs_slot[V_TM], needs_slot[V_S], needs_slot[V_N], needs_slot[V_E], needs_slot[V_W]};
        assign neighbour_bflag = exists & {bflag[V_TP], bflag[V_TM], bflag[V_S], bflag[V_N], bflag[V_E], bflag[V_W]};
        assign neighbour_done = exists & {done[V_TP], done[V_TM], done[V_S], done[V_N], done[V_E], done[V_W]};
        assign neighbour_subtree_parity = exists & {subtree_parity[V_TP], subtree_parity[V_TM], subtree_parity[V_S], subtree_parity[V_N], subtree_parity[V_E], subtree_parity[V_W]};
        assign child = exists & {parent[V_TP][4], parent[V_TM][5], parent[V_S][2], parent[V_N][3], parent[V_E][0], parent[V_W][1]};

        ufd_vertex #(
          .SLICE                      (s),
          .ROW                        (lr),
          .COL                        (lc)
        ) u_vertex (
          .clk                        (slice_clk),
          .rst_n                      (rst_n),
          .clear_state                (clear_state),
          .grow                       (grow),
          .settle_init                (settle_init),
          .capture                    (capture),
          .flood_clear                (flood_clear),
          .assign_load                (assign_load[s]),
          .assign_hit                 (assign_hit[P]),
          .assign_slot                (assign_slot[P]),
          .odd_inject                 (odd_inject),
          .slot_hold                  (slot_hold),
          .bfs_init                   (bfs_init),
          .strip_init                 (strip_init),
          .scan_group                 (scan_group),
          .odd_apply                  (odd_apply),
          .odd_bits                   (odd_bits),
          .event_bit                  (events[V]),
          .active                     (active[V]),
          .joined_mark                (joined_mark[V]),
          .west_cross                 (west_cross),
          .north_cross                (north_cross),
          .east_boundary              ((lc % 2 == 1) ? east_boundary[lr * 2 + lc / 2] : 1'b0),
          .east_cross                 (east_cross),
          .south_cross                (south_cross),
          .future_boundary            (future_boundary),
          .other_w                    ((lc == 0) ? other_growth[SIDE_W][s][lr] : 2'd0),
          .other_n                    ((lr == 0) ? other_growth[SIDE_N][s][lc] : 2'd0),
          .other_e                    ((lc == TILE_COLS - 1) ? other_growth[SIDE_E][s][lr] : 2'd0),
          .other_s                    ((lr == TILE_ROWS - 1) ? other_growth[SIDE_S][s][lc] : 2'd0),
          .neighbour_label            (neighbour_label),
          .full_e                     (HAS_E && full_w[V_E]),
          .full_s                     (HAS_S && full_n[V_S]),
          .full_tp                    (HAS_TP && full_t[V_TP]),
          .odd_w                      (HAS_W && odd[V_W]),
          .odd_n                      (HAS_N && odd[V_N]),
          .odd_tm                     (HAS_TM && odd[V_TM]),
          .active_w                   (HAS_W && active[V_W]),
          .active_n                   (HAS_N && active[V_N]),
          .active_tm                  (HAS_TM && active[V_TM]),
          .neighbour_needs_slot       (neighbour_needs_slot),
          .neighbour_bflag            (neighbour_bflag),
          .child                      (child),
          .neighbour_done             (neighbour_done),
          .neighbour_subtree_parity   (neighbour_subtree_parity),
          .label                      (label[V]),
          .full_w                     (full_w[V]),
          .full_n                     (full_n[V]),
          .full_t                     (full_t[V]),
          .odd                        (odd[V]),
          .needs_slot                 (needs_slot[V]),
          .bflag                      (bflag[V]),
          .parent                     (parent[V]),
          .done                       (done[V]),
          .subtree_parity             (subtree_parity[V]),
          .changed                    (changed[V]),
          .root_request               (root_request[V]),
          .root_odd                   (root_odd[V]),
          .reg_parity_hit             (reg_parity_hit[V]),
          .reg_bflag_hit              (reg_bflag_hit[V]),
          .slotted                    (slotted[V]),
          .slot                       (slot[V]),
          .growth_w                   (growth_w[V]),
          .growth_n                   (growth_n[V]),
          .growth_e                   (growth_e[V]),
          .growth_s                   (growth_s[V]),
          .mark_w                     (mark_w[V]),
          .mark_n                     (mark_n[V]),
          .mark_east                  (mark_east[V]),
          .mark_t                     (mark_t[V])
        );
      end
    end
  end

  // halo beats: 12 bits a boundary vertex, position by row on W/E and by column on N/S
  function automatic logic [HALO_FIELD_W-1:0] field(
    input logic       edge_on,
    input logic [1:0] half,
    input logic       piece_slotted,
    input logic [3:0] piece_slot,
    input logic [2:0] tile
  );
    return {1'b0, edge_on, piece_slotted, piece_slotted ? {tile, piece_slot} : 7'd0, edge_on ? half : 2'd0};
  endfunction

  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      for (int p = 0; p < 4; p++) begin
        int v_w;
        int v_n;
        int v_e;
        int v_s;
        v_w = s * SLICE_VERTS + p * TILE_COLS;
        v_n = s * SLICE_VERTS + p;
        v_e = s * SLICE_VERTS + p * TILE_COLS + TILE_COLS - 1;
        v_s = s * SLICE_VERTS + (TILE_ROWS - 1) * TILE_COLS + p;
        edge_active[SIDE_W][s][p] = west_cross && active[v_w];
        edge_active[SIDE_N][s][p] = north_cross && active[v_n];
        edge_active[SIDE_E][s][p] = east_cross && active[v_e];
        edge_active[SIDE_S][s][p] = south_cross && active[v_s];
        halo_out[SIDE_W][s][p * HALO_FIELD_W +: HALO_FIELD_W] =
          field(edge_active[SIDE_W][s][p], growth_w[v_w], slotted[v_w], slot[v_w], tile_index);
        halo_out[SIDE_N][s][p * HALO_FIELD_W +: HALO_FIELD_W] =
          field(edge_active[SIDE_N][s][p], growth_n[v_n], slotted[v_n], slot[v_n], tile_index);
        halo_out[SIDE_E][s][p * HALO_FIELD_W +: HALO_FIELD_W] =
          field(edge_active[SIDE_E][s][p], growth_e[v_e], slotted[v_e], slot[v_e], tile_index);
        halo_out[SIDE_S][s][p * HALO_FIELD_W +: HALO_FIELD_W] =
          field(edge_active[SIDE_S][s][p], growth_s[v_s], slotted[v_s], slot[v_s], tile_index);
      end
    end
  end

  ufd_halo u_halo (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .clear                            (clear_state),
    .start                            (exchange_start),
    .stamps                           (stamps),
    .beats                            (halo_out),
    .edge_active                      (edge_active),
    .other_growth                     (other_growth),
    .other_slotted                    (other_slotted),
    .other_slot                       (other_slot),
    .out_done                         (halo_out_done),
    .in_done                          (halo_in_done),
    .error                            (halo_error),
    .n_o_valid                        (halo_n_o_valid),
    .n_o_ready                        (halo_n_o_ready),
    .n_o_data                         (halo_n_o_data),
    .n_o_stamp                        (halo_n_o_stamp),
    .n_i_valid                        (halo_n_i_valid),
    .n_i_ready                        (halo_n_i_ready),
    .n_i_data                         (halo_n_i_data),
    .n_i_stamp                        (halo_n_i_stamp),
    .e_o_valid                        (halo_e_o_valid),
    .e_o_ready                        (halo_e_o_ready),
    .e_o_data                         (halo_e_o_data),
    .e_o_stamp                        (halo_e_o_stamp),
    .e_i_valid                        (halo_e_i_valid),
    .e_i_ready                        (halo_e_i_ready),
    .e_i_data                         (halo_e_i_data),
    .e_i_stamp                        (halo_e_i_stamp),
    .s_o_valid                        (halo_s_o_valid),
    .s_o_ready                        (halo_s_o_ready),
    .s_o_data                         (halo_s_o_data),
    .s_o_stamp                        (halo_s_o_stamp),
    .s_i_valid                        (halo_s_i_valid),
    .s_i_ready                        (halo_s_i_ready),
    .s_i_data                         (halo_s_i_data),
    .s_i_stamp                        (halo_s_i_stamp),
    .w_o_valid                        (halo_w_o_valid),
    .w_o_ready                        (halo_w_o_ready),
    .w_o_data                         (halo_w_o_data),
    .w_o_stamp                        (halo_w_o_stamp),
    .w_i_valid                        (halo_w_i_valid),
    .w_i_ready                        (halo_w_i_ready),
    .w_i_data                         (halo_w_i_data),
    .w_i_stamp                        (halo_w_i_stamp)
  );

  // owned cross-tile edges for the union order
  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      for (int p = 0; p < 4; p++) begin
        w_growth[s][p] = growth_w[s * SLICE_VERTS + p * TILE_COLS];
        w_slotted[s][p] = slotted[s * SLICE_VERTS + p * TILE_COLS];
        w_slot[s][p] = slot[s * SLICE_VERTS + p * TILE_COLS];
        n_growth[s][p] = growth_n[s * SLICE_VERTS + p];
        n_slotted[s][p] = slotted[s * SLICE_VERTS + p];
        n_slot[s][p] = slot[s * SLICE_VERTS + p];
      end
    end
  end

  ufd_tile_union u_union (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .start                            (union_start),
    .enable                           (union_enable),
    .tile_index                       (tile_index),
    .w_active                         (edge_active[SIDE_W]),
    .w_growth                         (w_growth),
    .w_slotted                        (w_slotted),
    .w_slot                           (w_slot),
    .w_other_growth                   (other_growth[SIDE_W]),
    .w_other_slotted                  (other_slotted[0]),
    .w_other_slot                     (other_slot[0]),
    .n_active                         (edge_active[SIDE_N]),
    .n_growth                         (n_growth),
    .n_slotted                        (n_slotted),
    .n_slot                           (n_slot),
    .n_other_growth                   (other_growth[SIDE_N]),
    .n_other_slotted                  (other_slotted[1]),
    .n_other_slot                     (other_slot[1]),
    .union_valid                      (union_valid),
    .union_data                       (union_data),
    .union_ready                      (union_ready),
    .finished                         (union_finished)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
