module ufd_tile_ctrl
  import ufd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         ctl_valid,
  input  logic [2:0]                   ctl_op,
  input  logic                         mrg_i_valid,
  input  logic [1:0]                   mrg_i_type,
  input  logic [15:0]                  mrg_i_data,
  output logic [15:0]                  merge_data,

  input  logic [VERTS-1:0]             changed,
  input  logic [VERTS-1:0]             done,
  input  logic [VERTS-1:0]             root_odd,

  input  logic                         assign_done,
  input  logic                         scan_done,
  input  logic                         overflow,
  input  logic [HALO_W-1:0]            registration,
  input  logic                         cor_valid,

  input  logic                         union_valid,
  input  logic [19:0]                  union_data,
  input  logic                         union_finished,
  output logic                         union_start,
  output logic                         union_enable,
  output logic                         union_ready,

  input  logic                         halo_out_done,
  input  logic                         halo_in_done,
  input  logic                         halo_error,
  output logic                         exchange_start,

  output logic                         shift,
  output logic                         clear_window,
  output logic                         clear_state,
  output logic                         grow,
  output logic                         settle_init,
  output logic                         capture,
  output logic                         flood_clear,
  output logic                         odd_inject,
  output logic                         slot_hold,
  output logic                         bfs_init,
  output logic                         strip_init,
  output logic                         odd_apply,
  output logic                         assign_start,
  output logic                         scan_start,
  output logic                         answer_load,
  output logic                         mark_load,
  output logic                         cor_capture,

  output logic [WINDOW-1:0]            array_on,
  output logic                         peel_on,

  output logic                         sts_done,
  output logic                         sts_odd,
  output logic                         sts_overflow,
  output logic                         sts_error,

  output logic                         mrg_o_valid,
  input  logic                         mrg_o_ready,
  output logic [1:0]                   mrg_o_type,
  output logic [HALO_W-1:0]            mrg_o_data
);

  localparam int STEPS_W = LABEL_W + 1;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_RESET,
    PHASE_SETTLE,
    PHASE_PIECES,
    PHASE_FLOOD,
    PHASE_EXCHANGE,
    PHASE_APPLY,
    PHASE_MERGE,
    PHASE_WAVE,
    PHASE_MARKS,
    PHASE_STRIP,
    PHASE_CAPTURE,
    PHASE_EMIT
  } phase_t;

  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_REG,
    OUT_UNION,
    OUT_END,
    OUT_SENT
  } out_t;

  phase_t                              phase;
  out_t                                out_state;
  logic                                ctl_valid_q;
  logic [2:0]                          ctl_op_q;
  logic                                mrg_valid_q;
  logic [1:0]                          mrg_type_q;
  logic                                command;
  logic [STEPS_W-1:0]                  steps;
  logic [STEPS_W-1:0]                  settle_steps;
  logic [STEPS_W-1:0]                  odd_steps;
  logic                                any_changed;
  logic                                all_done;
  logic                                strip_seen;
  logic                                scan_wait;
  logic                                odd_flooded;
  logic                                odd_found;
  logic                                final_pass;
  logic                                parity_seen;
  logic                                mark_end_seen;
  logic                                out_start;
  logic                                out_free;
  logic                                reg_ready;
  logic                                parity_beat;
  logic                                mark_beat;
  logic                                mark_end_beat;
  logic                                beat_expected;
  logic                                settle_end;
  logic                                exchange_end;
  logic                                merge_end;
  logic                                array_next;
  logic                                peel_next;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid_q <= 1'b0;
      ctl_op_q <= OP_NOP;
      mrg_valid_q <= 1'b0;
      mrg_type_q <= '0;
      merge_data <= '0;
    end else begin
      ctl_valid_q <= ctl_valid;
      ctl_op_q <= ctl_op;
      mrg_valid_q <= mrg_i_valid;
      mrg_type_q <= mrg_i_type;
      merge_data <= mrg_i_data;
    end
  end

  assign command = ctl_valid_q && (phase == PHASE_IDLE);
  assign shift = command && (ctl_op_q == OP_LOAD);
  assign clear_window = command && (ctl_op_q == OP_CLEAR);

  // reductions over the vertices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_changed <= 1'b0;
      all_done <= 1'b0;
    end else begin
      any_changed <= |changed;
      all_done <= !strip_init && (&done);
    end
  end

  // answers from the arbiter
  assign parity_beat = mrg_valid_q && (mrg_type_q == ANS_PARITY);
  assign mark_beat = mrg_valid_q && (mrg_type_q == ANS_MARK);
  assign mark_end_beat = mrg_valid_q && (mrg_type_q == ANS_MARK_END);
  assign beat_expected = (out_state == OUT_SENT) && !out_start
                         && ((!final_pass && (phase == PHASE_EXCHANGE) && parity_beat && !parity_seen)
                             || (final_pass && (mark_beat || mark_end_beat) && !mark_end_seen));
  assign answer_load = beat_expected && parity_beat;
  assign mark_load = beat_expected && mark_beat;

  // phase transitions shared with the clock enables
  assign settle_end = (steps >= STEPS_W'(3)) && !any_changed;
  assign odd_flooded = strip_seen && !odd_inject && (odd_steps > settle_steps);
  assign exchange_end = !exchange_start && parity_seen && halo_out_done && halo_in_done && odd_flooded;
  assign slot_hold = (phase == PHASE_EXCHANGE);
  assign merge_end = !out_start && (out_state == OUT_SENT);

  // phase sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      steps <= '0;
      settle_steps <= '0;
      odd_steps <= '0;
      strip_seen <= 1'b0;
      scan_wait <= 1'b0;
      odd_found <= 1'b0;
      final_pass <= 1'b0;
      parity_seen <= 1'b0;
      mark_end_seen <= 1'b0;
      out_start <= 1'b0;
      clear_state <= 1'b0;
      grow <= 1'b0;
      settle_init <= 1'b0;
      capture <= 1'b0;
      flood_clear <= 1'b0;
      odd_inject <= 1'b0;
      bfs_init <= 1'b0;
      strip_init <= 1'b0;
      odd_apply <= 1'b0;
      assign_start <= 1'b0;
      scan_start <= 1'b0;
      exchange_start <= 1'b0;
      cor_capture <= 1'b0;
      sts_done <= 1'b0;
      sts_odd <= 1'b0;
    end else begin
      clear_state <= 1'b0;
      grow <= 1'b0;
      settle_init <= 1'b0;
      flood_clear <= 1'b0;
      odd_inject <= 1'b0;
      bfs_init <= 1'b0;
      strip_init <= 1'b0;
      assign_start <= 1'b0;
      scan_start <= 1'b0;
      exchange_start <= 1'b0;
      cor_capture <= 1'b0;
      out_start <= 1'b0;

      if (parity_beat && beat_expected) begin
        parity_seen <= 1'b1;
      end
      if (mark_end_beat && beat_expected) begin
        mark_end_seen <= 1'b1;
      end

      // piece parity by stripping, then the odd code and the registration scan
      // The settle tree is at most settle_steps high, so the strip ends at least WINDOW cycles before the
      // exchange starts. The EXCHANGE term keeps the order safe without that bound.
      if (((phase == PHASE_PIECES) || (phase == PHASE_FLOOD) || (phase == PHASE_EXCHANGE))
          && !final_pass && !strip_init && !strip_seen && all_done) begin
        strip_seen <= 1'b1;
        odd_inject <= 1'b1;
        odd_found <= |root_odd;
        odd_steps <= '0;
      end else if (odd_steps != '1) begin
        odd_steps <= odd_steps + 1'b1;
      end
      if (scan_wait && strip_seen && !assign_start && assign_done) begin
        scan_wait <= 1'b0;
        scan_start <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (command) begin
            sts_done <= 1'b0;
            sts_odd <= 1'b0;
            case (ctl_op_q)
              OP_LOAD, OP_CLEAR: begin
                phase <= PHASE_RESET;
                clear_state <= 1'b1;
              end
              OP_ITER: begin
                phase <= PHASE_SETTLE;
                final_pass <= 1'b0;
                grow <= 1'b1;
                settle_init <= 1'b1;
                capture <= 1'b1;
                steps <= '0;
              end
              OP_FINAL: begin
                phase <= PHASE_MERGE;
                final_pass <= 1'b1;
                mark_end_seen <= 1'b0;
                out_start <= 1'b1;
              end
              default: begin
                sts_done <= 1'b1;
              end
            endcase
          end
        end

        // window shifted and vertices cleared
        PHASE_RESET: begin
          phase <= PHASE_IDLE;
          sts_done <= 1'b1;
        end

        // settle: the change flags lag the labels by two cycles
        PHASE_SETTLE: begin
          if (steps != '1) begin
            steps <= steps + 1'b1;
          end
          if (settle_end) begin
            phase <= PHASE_PIECES;
            settle_steps <= steps - STEPS_W'(3);
            capture <= 1'b0;
            strip_init <= 1'b1;
            flood_clear <= 1'b1;
            assign_start <= 1'b1;
            strip_seen <= 1'b0;
            scan_wait <= 1'b1;
          end
        end

        // slots in label order; every slot is held from the cycle assign_done is seen
        PHASE_PIECES: begin
          if (!assign_start && assign_done) begin
            phase <= PHASE_FLOOD;
            steps <= STEPS_W'(1);
          end
        end

        // slots spread from each label vertex over its piece
        PHASE_FLOOD: begin
          steps <= steps + 1'b1;
          if (steps >= settle_steps) begin
            phase <= PHASE_EXCHANGE;
            exchange_start <= 1'b1;
            out_start <= 1'b1;
            parity_seen <= 1'b0;
          end
        end

        PHASE_EXCHANGE: begin
          if (exchange_end) begin
            phase <= PHASE_APPLY;
            odd_apply <= 1'b1;
          end
        end

        PHASE_APPLY: begin
          phase <= PHASE_IDLE;
          odd_apply <= 1'b0;
          sts_done <= 1'b1;
          sts_odd <= odd_found;
        end

        // final pass: the wave may start once the unions have read the slots
        PHASE_MERGE: begin
          if (merge_end) begin
            phase <= PHASE_WAVE;
            bfs_init <= 1'b1;
            capture <= 1'b1;
            steps <= '0;
          end
        end

        PHASE_WAVE: begin
          if (steps != '1) begin
            steps <= steps + 1'b1;
          end
          if (settle_end) begin
            phase <= PHASE_MARKS;
            capture <= 1'b0;
          end
        end

        PHASE_MARKS: begin
          if (mark_end_seen) begin
            phase <= PHASE_STRIP;
            strip_init <= 1'b1;
          end
        end

        PHASE_STRIP: begin
          if (!strip_init && all_done) begin
            phase <= PHASE_CAPTURE;
            cor_capture <= 1'b1;
          end
        end

        PHASE_CAPTURE: begin
          phase <= PHASE_EMIT;
        end

        PHASE_EMIT: begin
          if (!cor_valid) begin
            phase <= PHASE_IDLE;
            sts_done <= 1'b1;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // clock enables of the vertex array and the peel unit
  // Each enable is the phase that the next cycle will have, so a gate opens
  // in the first cycle of an open phase and closes one cycle after the last.
  always_comb begin
    case (phase)
      PHASE_IDLE: array_next = command && ((ctl_op_q == OP_LOAD) || (ctl_op_q == OP_CLEAR) || (ctl_op_q == OP_ITER));
      PHASE_EXCHANGE: array_next = exchange_end || !odd_flooded;
      PHASE_MERGE: array_next = merge_end;
      PHASE_MARKS: array_next = mark_end_seen;
      PHASE_EMIT: array_next = 1'b0;
      default: array_next = 1'b1;
    endcase
  end

  always_comb begin
    case (phase)
      PHASE_IDLE: peel_next = command && ((ctl_op_q == OP_LOAD) || (ctl_op_q == OP_CLEAR) || (ctl_op_q == OP_FINAL));
      PHASE_SETTLE: peel_next = settle_end;
      default: peel_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_on <= '1;
      peel_on <= 1'b1;
    end else begin
      array_on <= {WINDOW{array_next}};
      peel_on <= peel_next;
    end
  end

  // merge beats: registration, unions in order, end
  assign reg_ready = final_pass || (scan_done && !scan_start);
  assign out_free = !mrg_o_valid || mrg_o_ready;
  assign union_start = out_start;
  assign union_enable = final_pass || halo_in_done;
  assign union_ready = (out_state == OUT_UNION) && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_state <= OUT_IDLE;
      mrg_o_valid <= 1'b0;
      mrg_o_type <= '0;
      mrg_o_data <= '0;
    end else begin
      if (mrg_o_valid && mrg_o_ready) begin
        mrg_o_valid <= 1'b0;
      end
      case (out_state)
        OUT_IDLE, OUT_SENT: begin
          if (out_start) begin
            out_state <= OUT_REG;
          end
        end
        OUT_REG: begin
          if (reg_ready && out_free) begin
            out_state <= OUT_UNION;
            mrg_o_valid <= 1'b1;
            mrg_o_type <= MRG_REG;
            mrg_o_data <= registration;
          end
        end
        OUT_UNION: begin
          if (out_free && union_valid) begin
            mrg_o_valid <= 1'b1;
            mrg_o_type <= MRG_UNION;
            mrg_o_data <= {28'd0, union_data};
          end else if (union_finished) begin
            out_state <= OUT_END;
          end
        end
        OUT_END: begin
          if (out_free) begin
            out_state <= OUT_SENT;
            mrg_o_valid <= 1'b1;
            mrg_o_type <= MRG_END;
            mrg_o_data <= '0;
          end
        end
        default: begin
          out_state <= OUT_IDLE;
        end
      endcase
    end
  end

  // status
  assign sts_overflow = overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_error <= 1'b0;
    end else if (halo_error || (mrg_valid_q && !beat_expected)) begin
      sts_error <= 1'b1;
    end
  end

endmodule
