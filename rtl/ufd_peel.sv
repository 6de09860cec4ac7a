module ufd_peel
  import ufd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         clear_state,
  input  logic                         assign_start,
  input  logic                         scan_start,
  input  logic                         answer_load,
  input  logic                         mark_load,
  input  logic                         cor_capture,

  input  logic [15:0]                  merge_data,
  input  logic                         west_cross,
  input  logic                         north_cross,

  input  logic [VERTS-1:0]             root_request,
  input  logic [VERTS-1:0][3:0]        reg_parity_hit,
  input  logic [VERTS-1:0][3:0]        reg_bflag_hit,
  input  logic [VERTS-1:0]             mark_w,
  input  logic [VERTS-1:0]             mark_n,
  input  logic [VERTS-1:0]             mark_east,
  input  logic [SLICE_VERTS-1:0]       mark_time,
  input  logic [STAMP_W-1:0]           commit_stamp,

  output logic [WINDOW-1:0]            assign_load,
  output logic [SLICE_VERTS-1:0]       assign_hit,
  output logic [SLICE_VERTS-1:0][3:0]  assign_slot,
  output logic                         assign_done,
  output logic                         overflow,
  output logic [1:0]                   scan_group,
  output logic                         scan_done,
  output logic [HALO_W-1:0]            registration,
  output logic [SLOTS-1:0]             odd_bits,
  output logic [VERTS-1:0]             joined_mark,

  output logic                         cor_valid,
  input  logic                         cor_ready,
  output logic [31:0]                  cor_data,
  output logic [3:0]                   cor_east,
  output logic [15:0]                  cor_time,
  output logic [STAMP_W-1:0]           cor_stamp
);

  localparam int STEP_W = $clog2(WINDOW + 2);

  logic                                assigning;
  logic [STEP_W-1:0]                   assign_step;
  logic                                request_valid;
  logic [SLICE_W-1:0]                  request_slice;
  logic [SLICE_VERTS-1:0]              request;
  logic [4:0]                          base;
  logic [SLICE_VERTS-1:0][3:0]         rank_next;
  logic [SLICE_VERTS-1:0][3:0]         rank;
  logic [4:0]                          count_next;
  logic                                ranked_valid;
  logic [SLICE_W-1:0]                  ranked_slice;
  logic [SLICE_VERTS-1:0]              ranked;
  logic [4:0]                          request_count;
  logic [5:0]                          request_total;
  logic [2:0]                          group_count;
  logic                                scanning;
  logic [3:0]                          parity_hits;
  logic [3:0]                          bflag_hits;
  logic [SLOTS-1:0]                    reg_parity;
  logic [SLOTS-1:0]                    reg_bflag;
  logic [SLOTS-1:0]                    reg_slotted;
  logic [SLOTS-1:0]                    answer;
  logic [WINDOW-1:0][3:0]              join_w;
  logic [WINDOW-1:0][3:0]              join_n;
  logic [WINDOW-1:0][3:0]              join_e;
  logic [WINDOW-1:0][3:0]              join_s;
  logic [31:0]                         edge_bits;
  logic [3:0]                          east_bits;

  // slot assignment, one slice of labels a cycle in ascending order
  // Three stages: the slice's requests, their ranks inside the slice, then the running base is added
  // and the label vertices take their slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assigning <= 1'b0;
      assign_step <= '0;
      assign_done <= 1'b0;
    end else if (assign_start) begin
      assigning <= 1'b1;
      assign_step <= '0;
      assign_done <= 1'b0;
    end else if (assigning) begin
      assign_step <= assign_step + 1'b1;
      if (assign_step == STEP_W'(WINDOW + 1)) begin
        assigning <= 1'b0;
        assign_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_slice <= '0;
      request <= '0;
    end else begin
      request_valid <= assigning && (assign_step < STEP_W'(WINDOW));
      request_slice <= SLICE_W'(assign_step);
      request <= '0;
      for (int s = 0; s < WINDOW; s++) begin
        if (assign_step == STEP_W'(s)) begin
          request <= root_request[s * SLICE_VERTS +: SLICE_VERTS];
        end
      end
    end
  end

  // rank of each request among the requests of its slice, by a prefix sum in four levels
  always_comb begin
    logic [SLICE_VERTS-1:0][4:0] sum;
    for (int j = 0; j < SLICE_VERTS; j++) begin
      sum[j] = 5'(request[j]);
    end
    for (int span = 1; span < SLICE_VERTS; span = span * 2) begin
      for (int j = SLICE_VERTS - 1; j >= span; j--) begin
        sum[j] = sum[j] + sum[j - span];
      end
    end
    rank_next[0] = '0;
    for (int j = 1; j < SLICE_VERTS; j++) begin
      rank_next[j] = sum[j - 1][3:0];
    end
    count_next = sum[SLICE_VERTS - 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ranked_valid <= 1'b0;
      ranked_slice <= '0;
      ranked <= '0;
      rank <= '0;
      request_count <= '0;
    end else begin
      ranked_valid <= request_valid;
      ranked_slice <= request_slice;
      ranked <= request;
      rank <= rank_next;
      request_count <= count_next;
    end
  end

  always_comb begin
    for (int j = 0; j < SLICE_VERTS; j++) begin
      logic [4:0] total;
      total = base + {1'b0, rank[j]};
      assign_hit[j] = ranked[j] && !total[4];
      assign_slot[j] = total[3:0];
    end
    for (int s = 0; s < WINDOW; s++) begin
      assign_load[s] = ranked_valid && (ranked_slice == SLICE_W'(s));
    end
  end

  assign request_total = {1'b0, base} + {1'b0, request_count};

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      base <= '0;
      overflow <= 1'b0;
    end else if (assign_start) begin
      base <= '0;
    end else if (ranked_valid) begin
      if (request_total > 6'(SLOTS)) begin
        base <= 5'(SLOTS);
        overflow <= 1'b1;
      end else begin
        base <= request_total[4:0];
      end
    end
  end

  // registration beat, four slots a cycle
  // scan_done falls with assign_start, so that a REG never takes the previous pass's scan.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_group <= '0;
      scan_done <= 1'b0;
      group_count <= '0;
    end else if (assign_start) begin
      scanning <= 1'b0;
      scan_done <= 1'b0;
    end else if (scan_start) begin
      scanning <= (base != '0);
      scan_group <= '0;
      scan_done <= (base == '0);
      group_count <= 3'((base + 5'd3) >> 2);
    end else if (scanning) begin
      scan_group <= scan_group + 1'b1;
      if (3'(scan_group) + 3'd1 == group_count) begin
        scanning <= 1'b0;
        scan_done <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      parity_hits[j] = 1'b0;
      bflag_hits[j] = 1'b0;
      for (int v = 0; v < VERTS; v++) begin
        parity_hits[j] = parity_hits[j] | reg_parity_hit[v][j];
        bflag_hits[j] = bflag_hits[j] | reg_bflag_hit[v][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      reg_parity <= '0;
      reg_bflag <= '0;
      reg_slotted <= '0;
    end else if (scan_start) begin
      reg_parity <= '0;
      reg_bflag <= '0;
      for (int t = 0; t < SLOTS; t++) begin
        reg_slotted[t] <= (5'(t) < base);
      end
    end else if (scanning) begin
      for (int j = 0; j < 4; j++) begin
        reg_parity[{scan_group, 2'(j)}] <= parity_hits[j];
        reg_bflag[{scan_group, 2'(j)}] <= bflag_hits[j];
      end
    end
  end

  assign registration = {reg_bflag, reg_parity, reg_slotted};

  // merge answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= '0;
    end else if (answer_load) begin
      answer <= merge_data;
    end
  end

  assign odd_bits = answer;

  // joining edges marked by the arbiter, in this tile's frame
  always_ff @(posedge clk) begin
    if (!rst_n || clear_state) begin
      join_w <= '0;
      join_n <= '0;
      join_e <= '0;
      join_s <= '0;
    end else if (mark_load) begin
      for (int s = 0; s < WINDOW; s++) begin
        for (int p = 0; p < 4; p++) begin
          if ((merge_data[2:0] == 3'(s)) && (merge_data[6:5] == 2'(p))) begin
            case (merge_data[4:3])
              2'd0: join_w[s][p] <= 1'b1;
              2'd1: join_n[s][p] <= 1'b1;
              2'd2: join_e[s][p] <= 1'b1;
              default: join_s[s][p] <= 1'b1;
            endcase
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < WINDOW; s++) begin
      for (int lr = 0; lr < TILE_ROWS; lr++) begin
        for (int lc = 0; lc < TILE_COLS; lc++) begin
          logic bit_value;
          bit_value = 1'b0;
          if (lc == 0) begin
            bit_value = bit_value ^ join_w[s][lr];
          end
          if (lc == TILE_COLS - 1) begin
            bit_value = bit_value ^ join_e[s][lr];
          end
          if (lr == 0) begin
            bit_value = bit_value ^ join_n[s][lc];
          end
          if (lr == TILE_ROWS - 1) begin
            bit_value = bit_value ^ join_s[s][lc];
          end
          joined_mark[s * SLICE_VERTS + lr * TILE_COLS + lc] = bit_value;
        end
      end
    end
  end

  // correction beat of the commit slice
  always_comb begin
    for (int lr = 0; lr < TILE_ROWS; lr++) begin
      east_bits[lr] = |mark_east[lr * TILE_COLS +: TILE_COLS];
      for (int lc = 0; lc < TILE_COLS; lc++) begin
        edge_bits[lr * TILE_COLS + lc] = mark_w[lr * TILE_COLS + lc];
        edge_bits[16 + lr * TILE_COLS + lc] = mark_n[lr * TILE_COLS + lc];
      end
      edge_bits[lr * TILE_COLS] = mark_w[lr * TILE_COLS] || (west_cross && join_w[0][lr]);
    end
    for (int lc = 0; lc < TILE_COLS; lc++) begin
      edge_bits[16 + lc] = north_cross && join_n[0][lc];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_data <= '0;
      cor_east <= '0;
      cor_time <= '0;
      cor_stamp <= '0;
    end else if (cor_capture) begin
      cor_valid <= 1'b1;
      cor_data <= edge_bits;
      cor_east <= east_bits;
      cor_time <= mark_time;
      cor_stamp <= commit_stamp;
    end else if (cor_ready) begin
      cor_valid <= 1'b0;
    end
  end

endmodule
