module ufd_loader
  import ufd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [2:0]                   tile_id,
  input  logic [3:0]                   ctl_dist,
  input  logic                         ctl_flush,
  input  logic [SLICE_VERTS-1:0]       syn_events,
  input  logic [STAMP_W-1:0]           syn_stamp,
  input  logic                         syn_filled,

  input  logic                         shift,
  input  logic                         clear,
  input  logic                         carry_write,
  input  logic [SLICE_VERTS-1:0]       carry_bits,

  output logic [2:0]                   tile_index,
  output logic [VERTS-1:0]             events,
  output logic [VERTS-1:0]             active,
  output logic [WINDOW-1:0][STAMP_W-1:0] stamps,
  output logic                         future_boundary,
  output logic                         west_cross,
  output logic                         north_cross,
  output logic                         east_cross,
  output logic                         south_cross,
  output logic [TILE_ROWS*2-1:0]       east_boundary
);

  logic [3:0]                          distance;
  logic                                flush_q;
  logic [SLICE_VERTS-1:0]              events_q;
  logic [STAMP_W-1:0]                  stamp_q;
  logic                                filled_q;
  logic [SLICE_VERTS-1:0]              carry;
  logic [SLICE_VERTS-1:0]              position_active;
  logic [SLICE_VERTS-1:0]              position_active_next;
  logic [TILE_ROWS*2-1:0]              east_boundary_next;
  logic [1:0]                          tile_x;
  logic                                tile_y;
  logic [WINDOW-1:0][SLICE_VERTS-1:0]  slice_events;
  logic [WINDOW-1:0]                   filled;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_index <= '0;
      distance <= 4'd15;
      flush_q <= 1'b0;
      events_q <= '0;
      stamp_q <= '0;
      filled_q <= 1'b0;
    end else begin
      tile_index <= tile_id;
      distance <= ctl_dist;
      flush_q <= ctl_flush;
      events_q <= syn_events;
      stamp_q <= syn_stamp;
      filled_q <= syn_filled;
    end
  end

  // active positions and edges of this tile
  assign tile_x = tile_index[2:1];
  assign tile_y = tile_index[0];

  always_comb begin
    for (int lr = 0; lr < TILE_ROWS; lr++) begin
      for (int lc = 0; lc < TILE_COLS; lc++) begin
        logic [4:0] row;
        logic [4:0] column;
        row = 5'({tile_y, 2'(lr)});
        column = 5'({tile_x, 2'(lc)});
        position_active_next[lr * TILE_COLS + lc] = ({row, 1'b1} <= {2'b0, distance}) && ((column + 5'd1) < {1'b0, distance});
      end
    end
  end

  // east boundary edges, owned by the vertices of columns 1 and 3
  always_comb begin
    for (int lr = 0; lr < TILE_ROWS; lr++) begin
      for (int half = 0; half < 2; half++) begin
        logic [4:0] row;
        logic [4:0] column;
        row = 5'({tile_y, 2'(lr)});
        column = 5'({tile_x, 2'(half * 2 + 1)});
        east_boundary_next[lr * 2 + half] = ({row, 1'b1} <= {2'b0, distance}) && ((column + 5'd2) == {1'b0, distance});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_active <= '0;
      east_boundary <= '0;
      west_cross <= 1'b0;
      north_cross <= 1'b0;
      east_cross <= 1'b0;
      south_cross <= 1'b0;
    end else begin
      position_active <= position_active_next;
      east_boundary <= east_boundary_next;
      west_cross <= (tile_x != 2'd0);
      north_cross <= tile_y;
      east_cross <= (5'({tile_x, 2'd0}) + 5'd5 < {1'b0, distance});
      south_cross <= !tile_y && (6'd9 <= {2'b0, distance});
    end
  end

  // window of round-slices
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slice_events <= '0;
      filled <= '0;
      stamps <= '0;
      future_boundary <= 1'b0;
    end else if (shift) begin
      for (int s = 0; s < WINDOW - 1; s++) begin
        slice_events[s] <= slice_events[s + 1];
        filled[s] <= filled[s + 1];
        stamps[s] <= stamps[s + 1];
      end
      slice_events[0] <= slice_events[1] ^ carry;
      slice_events[WINDOW - 1] <= filled_q ? (events_q & position_active) : '0;
      filled[WINDOW - 1] <= filled_q;
      stamps[WINDOW - 1] <= filled_q ? stamp_q : '0;
      future_boundary <= !flush_q;
    end
  end

  // timelike corrections of the last commit, added to the next commit slice
  always_ff @(posedge clk) begin
    if (!rst_n || clear || shift) begin
      carry <= '0;
    end else if (carry_write) begin
      carry <= carry_bits;
    end
  end

  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      events[s * SLICE_VERTS +: SLICE_VERTS] = slice_events[s];
      active[s * SLICE_VERTS +: SLICE_VERTS] = {SLICE_VERTS{filled[s]}} & position_active;
    end
  end

endmodule
