module ufd_round_ctrl
  import ufd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         bist_hold,

  input  logic                         enable,
  input  logic [3:0]                   distance,
  input  logic                         row_active,
  input  logic [15:0]                  limit,
  input  logic                         flush_request,
  input  logic                         clear_request,

  input  logic [8:0]                   queue_count,
  output logic                         take_request,
  input  logic                         take_grant,
  input  logic [STAMP_W-1:0]           take_stamp,
  input  logic [15:0]                  take_age,
  input  logic [BEAT_W-1:0]            row_data,

  output logic                         ctl_valid,
  output logic [2:0]                   ctl_op,
  output logic [3:0]                   ctl_dist,
  output logic                         ctl_flush,
  output logic [NUM_TILES-1:0]         ctl_tiles,
  output logic [BEAT_W-1:0]            syn_events,
  output logic [STAMP_W-1:0]           syn_stamp,
  output logic                         syn_filled,

  input  logic [NUM_TILES-1:0]         tile_done,
  input  logic [NUM_TILES-1:0]         tile_odd,
  input  logic [NUM_TILES-1:0]         tile_overflow,
  input  logic [NUM_TILES-1:0]         tile_error,

  output logic                         pass_start,
  output logic                         pass_final,
  input  logic                         merge_idle,
  input  logic                         merge_odd,
  input  logic                         merge_error,

  input  logic                         log_room,
  output logic                         commit_request,
  output logic                         commit_filled,
  output logic [STAMP_W-1:0]           commit_stamp,
  output logic                         commit_overflow,
  output logic                         commit_limit,
  output logic                         commit_flush,
  output logic [7:0]                   commit_iterations,
  output logic                         commit_late,
  input  logic                         commit_header,
  input  logic                         commit_done,

  output logic                         idle,
  output logic                         flush_busy,
  output logic                         protocol_error,
  output logic                         event_round_end,
  output logic [15:0]                  event_round_cycles,
  output logic                         event_record,
  output logic                         event_late,
  output logic                         event_overflow
);

  localparam logic [15:0] CYCLES_MAX = 16'hffff;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TAKE,
    STATE_LOAD,
    STATE_ITER,
    STATE_FINAL,
    STATE_COMMIT,
    STATE_CLEAR
  } state_t;

  state_t                       state;
  logic [3:0]                   distance_q;
  logic                         clear_pending;
  logic                         flush_pending;
  logic [2:0]                   flush_steps;
  logic                         flush_step;
  logic                         first_round;
  logic [BEAT_W-1:0]            previous;
  logic                         load_from_row;
  logic [MESH_ROWS-1:0]         row_mask;
  logic [MESH_COLS-1:0]         column_mask;
  logic [BEAT_W-1:0]            event_mask;
  logic [WINDOW-1:0]            filled;
  logic [STAMP_W-1:0]           stamps [WINDOW];
  logic [NUM_TILES-1:0]         armed;
  logic [NUM_TILES-1:0]         participants;
  logic                         barrier;
  logic                         any_odd;
  logic [4:0]                   iterations;
  logic                         limit_hit;
  logic                         overflow_q;
  logic [15:0]                  cycles;
  logic                         counting;
  logic                         settled;
  logic                         flushing;
  logic                         start_round;
  logic                         start_flush;
  logic                         issue;
  logic [2:0]                   issue_op;
  logic                         error_q;
  logic                         flush_done;
  logic                         round_end;

  // distance masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_q <= 4'd15;
    end else if ((state == STATE_IDLE) && !flushing) begin
      distance_q <= distance;
    end
  end

  always_comb begin
    for (int r = 0; r < MESH_ROWS; r++) begin
      row_mask[r] = (5'(2 * r + 1) <= {1'b0, distance_q});
    end
    for (int c = 0; c < MESH_COLS; c++) begin
      column_mask[c] = (5'(c + 1) < {1'b0, distance_q});
    end
    for (int r = 0; r < MESH_ROWS; r++) begin
      for (int c = 0; c < MESH_COLS; c++) begin
        event_mask[MESH_COLS * r + c] = row_mask[r] && column_mask[c];
      end
    end
  end

  // Requests held until the controller is idle. A clear that the register
  // file takes as a flush starts waits for the flush's last commit, so that
  // every flush step runs with the settings of the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_request) begin
      clear_pending <= 1'b1;
    end else if ((state == STATE_IDLE) && clear_pending && !flushing) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (flush_request) begin
      flush_pending <= 1'b1;
    end else if (flush_done) begin
      flush_pending <= 1'b0;
    end
  end

  assign flush_busy = flush_pending;

  // Round start. A pending flush takes the queued rounds first, also with
  // ENABLE at 0, so that it never waits on software. A flush runs its steps
  // back to back.
  assign flushing = (flush_steps != '0);
  assign settled = (state == STATE_IDLE) && !bist_hold
                && (flushing || (!clear_pending && !clear_request && (distance == distance_q)));
  assign start_round = settled && !flushing && (enable || flush_pending) && log_room && (queue_count != '0);
  assign start_flush = settled && flush_pending && log_room && (flushing || (queue_count == '0));
  assign take_request = (state == STATE_TAKE);

  // barrier over the tiles taking part
  // A tile is armed once its sts_done has been seen low after a command, which
  // covers the latency of the command and status stages in the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
    end else if (issue) begin
      armed <= '0;
    end else begin
      armed <= armed | ~tile_done;
    end
  end

  assign barrier = &(~ctl_tiles | (armed & tile_done)) && merge_idle;
  assign any_odd = merge_odd || ((tile_odd & ctl_tiles) != '0);

  // phase sequence
  always_comb begin
    issue = 1'b0;
    issue_op = OP_NOP;
    case (state)
      STATE_IDLE: begin
        if (clear_pending && !flushing) begin
          issue = 1'b1;
          issue_op = OP_CLEAR;
        end else if (start_flush) begin
          issue = 1'b1;
          issue_op = OP_LOAD;
        end
      end
      STATE_TAKE: begin
        if (take_grant) begin
          issue = 1'b1;
          issue_op = OP_LOAD;
        end
      end
      STATE_LOAD: begin
        if (barrier) begin
          issue = 1'b1;
          issue_op = OP_ITER;
        end
      end
      STATE_ITER: begin
        if (barrier && any_odd && (iterations != 5'(MAX_ITER))) begin
          issue = 1'b1;
          issue_op = OP_ITER;
        end else if (barrier) begin
          issue = 1'b1;
          issue_op = OP_FINAL;
        end
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (clear_pending && !flushing) begin
            state <= STATE_CLEAR;
          end else if (start_round) begin
            state <= STATE_TAKE;
          end else if (start_flush) begin
            state <= STATE_LOAD;
          end
        end
        STATE_TAKE: begin
          if (take_grant) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (barrier) begin
            state <= STATE_ITER;
          end
        end
        STATE_ITER: begin
          if (barrier && (issue_op == OP_FINAL)) begin
            state <= STATE_FINAL;
          end
        end
        STATE_FINAL: begin
          if (barrier) begin
            state <= STATE_COMMIT;
          end
        end
        STATE_COMMIT: begin
          if (commit_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_CLEAR: begin
          if (barrier) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign idle = (state == STATE_IDLE) && !flushing;

  // tile commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_op <= OP_NOP;
      pass_start <= 1'b0;
      load_from_row <= 1'b0;
    end else begin
      ctl_valid <= issue;
      ctl_op <= issue_op;
      pass_start <= issue && ((issue_op == OP_ITER) || (issue_op == OP_FINAL));
      load_from_row <= issue && (state == STATE_TAKE);
    end
  end

  // tiles with an active vertex at the distance, tiles 4..7 only with the row on
  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      participants[k] = (5'(8 * (k % 2)) <= {1'b0, distance})
                     && (5'(4 * (k / 2) + 1) < {1'b0, distance})
                     && ((k < NUM_TILES / 2) || row_active);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_tiles <= '0;
    end else if ((state == STATE_IDLE) && !flushing) begin
      ctl_tiles <= participants;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_final <= 1'b0;
    end else if (issue) begin
      pass_final <= (issue_op == OP_FINAL);
    end
  end

  assign ctl_dist = distance_q;

  // the new slice, formed in the cycle the row arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_flush <= 1'b0;
      syn_filled <= 1'b0;
      syn_stamp <= '0;
    end else if (issue && (issue_op == OP_LOAD)) begin
      ctl_flush <= (state == STATE_IDLE);
      syn_filled <= (state == STATE_TAKE);
      syn_stamp <= (state == STATE_TAKE) ? take_stamp : '0;
    end
  end

  assign syn_events = load_from_row ? ((row_data ^ (first_round ? '0 : previous)) & event_mask) : '0;

  always_ff @(posedge clk) begin
    if (load_from_row) begin
      previous <= row_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_round <= 1'b1;
    end else if (issue && (issue_op == OP_CLEAR)) begin
      first_round <= 1'b1;
    end else if (load_from_row) begin
      first_round <= 1'b0;
    end
  end

  // window slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (issue && (issue_op == OP_CLEAR)) begin
      filled <= '0;
    end else if (issue && (issue_op == OP_LOAD)) begin
      filled <= {(state == STATE_TAKE), filled[WINDOW-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (issue && (issue_op == OP_LOAD)) begin
      for (int s = 0; s < WINDOW - 1; s++) begin
        stamps[s] <= stamps[s + 1];
      end
      stamps[WINDOW-1] <= (state == STATE_TAKE) ? take_stamp : '0;
    end
  end

  // flush steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_steps <= '0;
      flush_step <= 1'b0;
    end else if (start_flush) begin
      flush_steps <= flush_steps + 1'b1;
      flush_step <= 1'b1;
    end else if (start_round) begin
      flush_step <= 1'b0;
    end else if (flush_done) begin
      flush_steps <= '0;
    end
  end

  assign flush_done = (state == STATE_COMMIT) && commit_done && flush_step && (flush_steps == 3'(WINDOW - 1));

  // iterations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iterations <= '0;
      limit_hit <= 1'b0;
    end else if (issue && (issue_op == OP_LOAD)) begin
      iterations <= '0;
      limit_hit <= 1'b0;
    end else if (issue && (issue_op == OP_ITER)) begin
      iterations <= iterations + 1'b1;
    end else if (issue && (issue_op == OP_FINAL)) begin
      limit_hit <= any_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else if ((state == STATE_FINAL) && barrier) begin
      overflow_q <= ((tile_overflow & ctl_tiles) != '0);
    end
  end

  // commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else begin
      commit_request <= (state == STATE_FINAL) && barrier;
    end
  end

  assign commit_filled = filled[0];
  assign commit_stamp = stamps[0];
  assign commit_overflow = overflow_q;
  assign commit_limit = limit_hit;
  assign commit_flush = flush_step;
  assign commit_iterations = {3'd0, iterations};
  assign commit_late = (cycles > limit);

  // round cycles, from the beat's arrival to the header row or the end of a round without a record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else if ((state == STATE_TAKE) && take_grant) begin
      counting <= 1'b1;
    end else if (start_flush) begin
      counting <= 1'b1;
    end else if (commit_header || commit_done) begin
      counting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if ((state == STATE_TAKE) && take_grant) begin
      cycles <= take_age;
    end else if (start_flush) begin
      cycles <= '0;
    end else if (counting && !commit_header && !commit_done && (cycles != CYCLES_MAX)) begin
      cycles <= cycles + 1'b1;
    end
  end

  assign round_end = (state == STATE_COMMIT) && commit_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_round_end <= 1'b0;
      event_record <= 1'b0;
      event_late <= 1'b0;
      event_overflow <= 1'b0;
      event_round_cycles <= '0;
    end else begin
      event_round_end <= round_end;
      event_record <= round_end && commit_filled;
      event_late <= round_end && commit_late;
      event_overflow <= round_end && overflow_q;
      event_round_cycles <= cycles;
    end
  end

  // protocol errors, sticky until reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else if (merge_error || ((tile_error & ctl_tiles) != '0)) begin
      error_q <= 1'b1;
    end
  end

  assign protocol_error = error_q;

endmodule
