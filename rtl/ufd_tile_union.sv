module ufd_tile_union
  import ufd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start,
  input  logic                         enable,
  input  logic [2:0]                   tile_index,

  input  logic [WINDOW-1:0][3:0]       w_active,
  input  logic [WINDOW-1:0][3:0][1:0]  w_growth,
  input  logic [WINDOW-1:0][3:0]       w_slotted,
  input  logic [WINDOW-1:0][3:0][3:0]  w_slot,
  input  logic [WINDOW-1:0][3:0][1:0]  w_other_growth,
  input  logic [WINDOW-1:0][3:0]       w_other_slotted,
  input  logic [WINDOW-1:0][3:0][3:0]  w_other_slot,
  input  logic [WINDOW-1:0][3:0]       n_active,
  input  logic [WINDOW-1:0][3:0][1:0]  n_growth,
  input  logic [WINDOW-1:0][3:0]       n_slotted,
  input  logic [WINDOW-1:0][3:0][3:0]  n_slot,
  input  logic [WINDOW-1:0][3:0][1:0]  n_other_growth,
  input  logic [WINDOW-1:0][3:0]       n_other_slotted,
  input  logic [WINDOW-1:0][3:0][3:0]  n_other_slot,

  output logic                         union_valid,
  output logic [19:0]                  union_data,
  input  logic                         union_ready,
  output logic                         finished
);

  localparam int CANDIDATES = 8 * WINDOW;
  localparam int INDEX_W = $clog2(CANDIDATES);
  localparam int HISTORY = 4;

  logic [CANDIDATES-1:0]               candidate;
  logic [CANDIDATES-1:0]               sent;
  logic [CANDIDATES-1:0]               remaining;
  logic [CANDIDATES-1:0][3:0]          own_slot;
  logic [CANDIDATES-1:0][3:0]          other_slot;
  logic                                pick_found;
  logic [INDEX_W-1:0]                  pick_index;
  logic                                chosen_valid;
  logic [INDEX_W-1:0]                  chosen_index;
  logic                                advance;
  logic                                take;
  logic                                pair_free;
  logic                                pair_valid;
  logic [8:0]                          pair;
  logic [2:0]                          pair_slice;
  logic [1:0]                          pair_position;
  logic                                duplicate;
  logic [HISTORY-1:0]                  history_valid;
  logic [HISTORY-1:0][8:0]             history;
  logic [2:0]                          other_tile;

  function automatic logic full_edge(input logic [1:0] own, input logic [1:0] other);
    return ({1'b0, own} + {1'b0, other}) >= 3'd2;
  endfunction

  // owned cross-tile edges in union order: slice, then side (W before N), then position
  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      for (int p = 0; p < 4; p++) begin
        candidate[s * 8 + p] = w_active[s][p] && full_edge(w_growth[s][p], w_other_growth[s][p])
                               && w_slotted[s][p] && w_other_slotted[s][p];
        own_slot[s * 8 + p] = w_slot[s][p];
        other_slot[s * 8 + p] = w_other_slot[s][p];
        candidate[s * 8 + 4 + p] = n_active[s][p] && full_edge(n_growth[s][p], n_other_growth[s][p])
                                   && n_slotted[s][p] && n_other_slotted[s][p];
        own_slot[s * 8 + 4 + p] = n_slot[s][p];
        other_slot[s * 8 + 4 + p] = n_other_slot[s][p];
      end
    end
  end

  assign remaining = candidate & ~sent;

  always_comb begin
    pick_found = 1'b0;
    pick_index = '0;
    for (int i = CANDIDATES - 1; i >= 0; i--) begin
      if (remaining[i]) begin
        pick_found = 1'b1;
        pick_index = INDEX_W'(i);
      end
    end
  end

  // first stage: next edge in order
  assign take = !union_valid || union_ready;
  assign pair_free = !pair_valid || take;
  assign advance = !chosen_valid || pair_free;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sent <= '0;
      chosen_valid <= 1'b0;
      chosen_index <= '0;
    end else if (advance) begin
      chosen_valid <= enable && pick_found;
      chosen_index <= pick_index;
      if (enable && pick_found) begin
        sent[pick_index] <= 1'b1;
      end
    end
  end

  // second stage: the slots of both ends
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pair_valid <= 1'b0;
      pair <= '0;
      pair_slice <= '0;
      pair_position <= '0;
    end else if (pair_free) begin
      pair_valid <= chosen_valid;
      pair <= {chosen_index[2], own_slot[chosen_index], other_slot[chosen_index]};
      pair_slice <= 3'(chosen_index[INDEX_W-1:3]);
      pair_position <= chosen_index[1:0];
    end
  end

  // third stage: drop a slot pair sent recently in this pass
  always_comb begin
    duplicate = 1'b0;
    for (int h = 0; h < HISTORY; h++) begin
      if (history_valid[h] && (history[h] == pair)) begin
        duplicate = 1'b1;
      end
    end
  end

  assign other_tile = pair[8] ? (tile_index - 3'd1) : (tile_index - 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      union_valid <= 1'b0;
      union_data <= '0;
      history_valid <= '0;
      history <= '0;
    end else if (take) begin
      union_valid <= pair_valid && !duplicate;
      if (pair_valid && !duplicate) begin
        union_data <= {pair_position, pair[8], pair_slice, other_tile, pair[3:0], tile_index, pair[7:4]};
        history_valid <= {history_valid[HISTORY-2:0], 1'b1};
        history <= {history[HISTORY-2:0], pair};
      end
    end
  end

  assign finished = enable && !pick_found && !chosen_valid && !pair_valid && !union_valid;

endmodule
