module ufd_spine
  import ufd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_TILES-1:0]                tiles,

  input  logic                                ctl_valid,
  input  logic [2:0]                          ctl_op,
  input  logic [3:0]                          ctl_dist,
  input  logic                                ctl_flush,
  input  logic [BEAT_W-1:0]                   syn_events,
  input  logic [STAMP_W-1:0]                  syn_stamp,
  input  logic                                syn_filled,

  output logic [NUM_TILES-1:0]                sts_done,
  output logic [NUM_TILES-1:0]                sts_odd,
  output logic [NUM_TILES-1:0]                sts_overflow,
  output logic [NUM_TILES-1:0]                sts_error,

  output logic [NUM_TILES-1:0]                tile_ctl_valid,
  output logic [2:0]                          tile_ctl_op,
  output logic [3:0]                          tile_ctl_dist,
  output logic                                tile_ctl_flush,
  output logic [NUM_TILES-1:0][15:0]          tile_syn_events,
  output logic [STAMP_W-1:0]                  tile_syn_stamp,
  output logic                                tile_syn_filled,

  input  logic [NUM_TILES-1:0]                tile_sts_done,
  input  logic [NUM_TILES-1:0]                tile_sts_odd,
  input  logic [NUM_TILES-1:0]                tile_sts_overflow,
  input  logic [NUM_TILES-1:0]                tile_sts_error,

  input  logic [NUM_TILES-1:0]                tile_halo_n_o_valid,
  output logic [NUM_TILES-1:0]                tile_halo_n_o_ready,
  input  logic [NUM_TILES-1:0][HALO_W-1:0]    tile_halo_n_o_data,
  input  logic [NUM_TILES-1:0][STAMP_W-1:0]   tile_halo_n_o_stamp,
  output logic [NUM_TILES-1:0]                tile_halo_n_i_valid,
  input  logic [NUM_TILES-1:0]                tile_halo_n_i_ready,
  output logic [NUM_TILES-1:0][HALO_W-1:0]    tile_halo_n_i_data,
  output logic [NUM_TILES-1:0][STAMP_W-1:0]   tile_halo_n_i_stamp,
  input  logic [NUM_TILES-1:0]                tile_halo_e_o_valid,
  output logic [NUM_TILES-1:0]                tile_halo_e_o_ready,
  input  logic [NUM_TILES-1:0][HALO_W-1:0]    tile_halo_e_o_data,
  input  logic [NUM_TILES-1:0][STAMP_W-1:0]   tile_halo_e_o_stamp,
  output logic [NUM_TILES-1:0]                tile_halo_e_i_valid,
  input  logic [NUM_TILES-1:0]                tile_halo_e_i_ready,
  output logic [NUM_TILES-1:0][HALO_W-1:0]    tile_halo_e_i_data,
  output logic [NUM_TILES-1:0][STAMP_W-1:0]   tile_halo_e_i_stamp,
  input  logic [NUM_TILES-1:0]                tile_halo_s_o_valid,
  output logic [NUM_TILES-1:0]                tile_halo_s_o_ready,
  input  logic [NUM_TILES-1:0][HALO_W-1:0]    tile_halo_s_o_data,
  input  logic [NUM_TILES-1:0][STAMP_W-1:0]   tile_halo_s_o_stamp,
  output logic [NUM_TILES-1:0]                tile_halo_s_i_valid,
  input  logic [NUM_TILES-1:0]                tile_halo_s_i_ready,
  output logic [NUM_TILES-1:0][HALO_W-1:0]    tile_halo_s_i_data,
  output logic [NUM_TILES-1:0][STAMP_W-1:0]   tile_halo_s_i_stamp,
  input  logic [NUM_TILES-1:0]                tile_halo_w_o_valid,
  output logic [NUM_TILES-1:0]                tile_halo_w_o_ready,
  input  logic [NUM_TILES-1:0][HALO_W-1:0]    tile_halo_w_o_data,
  input  logic [NUM_TILES-1:0][STAMP_W-1:0]   tile_halo_w_o_stamp,
  output logic [NUM_TILES-1:0]                tile_halo_w_i_valid,
  input  logic [NUM_TILES-1:0]                tile_halo_w_i_ready,
  output logic [NUM_TILES-1:0][HALO_W-1:0]    tile_halo_w_i_data,
  output logic [NUM_TILES-1:0][STAMP_W-1:0]   tile_halo_w_i_stamp
);

  // commands and events, one stage toward the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ctl_valid <= '0;
      tile_ctl_op <= OP_NOP;
      tile_ctl_dist <= 4'd15;
      tile_ctl_flush <= 1'b0;
      tile_syn_stamp <= '0;
      tile_syn_filled <= 1'b0;
    end else begin
      tile_ctl_valid <= {NUM_TILES{ctl_valid}} & tiles;
      tile_ctl_op <= ctl_op;
      tile_ctl_dist <= ctl_dist;
      tile_ctl_flush <= ctl_flush;
      tile_syn_stamp <= syn_stamp;
      tile_syn_filled <= syn_filled;
    end
  end

  // tile k = 2tx + ty takes rows 4ty.. and columns 4tx.. of the event beat
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      for (int lr = 0; lr < TILE_ROWS; lr++) begin
        for (int lc = 0; lc < TILE_COLS; lc++) begin
          tile_syn_events[k][TILE_COLS * lr + lc] <= syn_events[MESH_COLS * (TILE_ROWS * (k % 2) + lr) + TILE_COLS * (k / 2) + lc];
        end
      end
    end
  end

  // status, one stage toward the round controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_done <= '0;
      sts_odd <= '0;
      sts_overflow <= '0;
      sts_error <= '0;
    end else begin
      sts_done <= tile_sts_done;
      sts_odd <= tile_sts_odd;
      sts_overflow <= tile_sts_overflow;
      sts_error <= tile_sts_error;
    end
  end

  // east-west links, tile k to tile k + 2 in the same row
  for (genvar k = 0; k < NUM_TILES - 2; k++) begin : g_east_west
    ufd_spine_link u_link (
      .clk(clk),
      .rst_n(rst_n),
      .a_present(tiles[k]),
      .b_present(tiles[k + 2]),
      .a_o_valid(tile_halo_e_o_valid[k]),
      .a_o_ready(tile_halo_e_o_ready[k]),
      .a_o_data(tile_halo_e_o_data[k]),
      .a_o_stamp(tile_halo_e_o_stamp[k]),
      .a_i_valid(tile_halo_e_i_valid[k]),
      .a_i_ready(tile_halo_e_i_ready[k]),
      .a_i_data(tile_halo_e_i_data[k]),
      .a_i_stamp(tile_halo_e_i_stamp[k]),
      .b_o_valid(tile_halo_w_o_valid[k + 2]),
      .b_o_ready(tile_halo_w_o_ready[k + 2]),
      .b_o_data(tile_halo_w_o_data[k + 2]),
      .b_o_stamp(tile_halo_w_o_stamp[k + 2]),
      .b_i_valid(tile_halo_w_i_valid[k + 2]),
      .b_i_ready(tile_halo_w_i_ready[k + 2]),
      .b_i_data(tile_halo_w_i_data[k + 2]),
      .b_i_stamp(tile_halo_w_i_stamp[k + 2])
    );
  end

  // north-south links, tile 2tx to tile 2tx + 1
  for (genvar tx = 0; tx < NUM_TILES / 2; tx++) begin : g_north_south
    ufd_spine_link u_link (
      .clk(clk),
      .rst_n(rst_n),
      .a_present(tiles[2 * tx]),
      .b_present(tiles[2 * tx + 1]),
      .a_o_valid(tile_halo_s_o_valid[2 * tx]),
      .a_o_ready(tile_halo_s_o_ready[2 * tx]),
      .a_o_data(tile_halo_s_o_data[2 * tx]),
      .a_o_stamp(tile_halo_s_o_stamp[2 * tx]),
      .a_i_valid(tile_halo_s_i_valid[2 * tx]),
      .a_i_ready(tile_halo_s_i_ready[2 * tx]),
      .a_i_data(tile_halo_s_i_data[2 * tx]),
      .a_i_stamp(tile_halo_s_i_stamp[2 * tx]),
      .b_o_valid(tile_halo_n_o_valid[2 * tx + 1]),
      .b_o_ready(tile_halo_n_o_ready[2 * tx + 1]),
      .b_o_data(tile_halo_n_o_data[2 * tx + 1]),
      .b_o_stamp(tile_halo_n_o_stamp[2 * tx + 1]),
      .b_i_valid(tile_halo_n_i_valid[2 * tx + 1]),
      .b_i_ready(tile_halo_n_i_ready[2 * tx + 1]),
      .b_i_data(tile_halo_n_i_data[2 * tx + 1]),
      .b_i_stamp(tile_halo_n_i_stamp[2 * tx + 1])
    );
  end

  // mesh edges: north of row 0, south of row 1, west of column 0, east of column 3
  for (genvar tx = 0; tx < NUM_TILES / 2; tx++) begin : g_north_edge
    ufd_boundary_responder u_responder (
      .clk(clk),
      .rst_n(rst_n),
      .o_valid(tile_halo_n_o_valid[2 * tx]),
      .o_ready(tile_halo_n_o_ready[2 * tx]),
      .o_stamp(tile_halo_n_o_stamp[2 * tx]),
      .i_valid(tile_halo_n_i_valid[2 * tx]),
      .i_ready(tile_halo_n_i_ready[2 * tx]),
      .i_data(tile_halo_n_i_data[2 * tx]),
      .i_stamp(tile_halo_n_i_stamp[2 * tx])
    );
  end

  for (genvar tx = 0; tx < NUM_TILES / 2; tx++) begin : g_south_edge
    ufd_boundary_responder u_responder (
      .clk(clk),
      .rst_n(rst_n),
      .o_valid(tile_halo_s_o_valid[2 * tx + 1]),
      .o_ready(tile_halo_s_o_ready[2 * tx + 1]),
      .o_stamp(tile_halo_s_o_stamp[2 * tx + 1]),
      .i_valid(tile_halo_s_i_valid[2 * tx + 1]),
      .i_ready(tile_halo_s_i_ready[2 * tx + 1]),
      .i_data(tile_halo_s_i_data[2 * tx + 1]),
      .i_stamp(tile_halo_s_i_stamp[2 * tx + 1])
    );
  end

  for (genvar ty = 0; ty < 2; ty++) begin : g_west_edge
    ufd_boundary_responder u_responder (
      .clk(clk),
      .rst_n(rst_n),
      .o_valid(tile_halo_w_o_valid[ty]),
      .o_ready(tile_halo_w_o_ready[ty]),
      .o_stamp(tile_halo_w_o_stamp[ty]),
      .i_valid(tile_halo_w_i_valid[ty]),
      .i_ready(tile_halo_w_i_ready[ty]),
      .i_data(tile_halo_w_i_data[ty]),
      .i_stamp(tile_halo_w_i_stamp[ty])
    );
  end

  for (genvar ty = 0; ty < 2; ty++) begin : g_east_edge
    ufd_boundary_responder u_responder (
      .clk(clk),
      .rst_n(rst_n),
      .o_valid(tile_halo_e_o_valid[NUM_TILES - 2 + ty]),
      .o_ready(tile_halo_e_o_ready[NUM_TILES - 2 + ty]),
      .o_stamp(tile_halo_e_o_stamp[NUM_TILES - 2 + ty]),
      .i_valid(tile_halo_e_i_valid[NUM_TILES - 2 + ty]),
      .i_ready(tile_halo_e_i_ready[NUM_TILES - 2 + ty]),
      .i_data(tile_halo_e_i_data[NUM_TILES - 2 + ty]),
      .i_stamp(tile_halo_e_i_stamp[NUM_TILES - 2 + ty])
    );
  end

endmodule
