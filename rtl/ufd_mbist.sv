module ufd_mbist (
  input  logic       clk,
  input  logic       bist_clk,
  input  logic       rst_n,
  input  logic       core_enable,
  input  logic       decoder_idle,
  input  logic       tap_start,
  input  logic       tap_select_rbuf,
  input  logic       tap_select_clog,
  output logic       start_claim,
  output logic       rbuf_owned,
  output logic       clog_owned,
  output logic       bist_select_rbuf,
  output logic       bist_select_clog,
  output logic       bist_ce_rbuf,
  output logic       bist_ce_clog,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  input  logic       bist_mismatch_rbuf,
  input  logic       bist_mismatch_clog,
  input  logic       rbuf_compare_busy,
  input  logic       clog_compare_busy,
  output logic       bist_on,
  output logic       busy,
  output logic       done,
  output logic       pass_rbuf,
  output logic       fail_rbuf,
  output logic       pass_clog,
  output logic       fail_clog
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    MARCH,
    DRAIN,
    FINISH,
    REPORT
  } bist_state_t;

  // The last compare reaches the fail flags six cycles after its read leaves this unit.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  bist_state_t state;
  logic start;
  logic start_q;
  logic select_rbuf;
  logic select_clog;
  logic test_rbuf;
  logic test_clog;
  logic target_clog;
  logic [2:0] element;
  logic [1:0] operation;
  logic [7:0] address;
  logic [2:0] drain_count;
  logic last_operation;
  logic op_write;
  logic op_data;
  logic mismatch_rbuf;
  logic mismatch_clog;
  logic stop;
  logic start_rise;
  logic start_pending;
  logic accept;

  // tap control from the tck domain
  ufd_sync u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset_value(1'b0),
    .data_in(tap_start),
    .data_out(start)
  );

  ufd_sync u_select_rbuf_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset_value(1'b0),
    .data_in(tap_select_rbuf),
    .data_out(select_rbuf)
  );

  ufd_sync u_select_clog_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset_value(1'b0),
    .data_in(tap_select_clog),
    .data_out(select_clog)
  );

  // march elements
  always_comb begin
    last_operation = 1'b1;
    op_write = 1'b1;
    op_data = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_data = 1'b0;
      end
      3'd1: begin
        last_operation = operation == 2'd3;
        op_write = operation != 2'd0;
        op_data = operation[0];
      end
      3'd2: begin
        op_write = 1'b0;
        op_data = 1'b1;
      end
      3'd3: begin
        last_operation = operation == 2'd3;
        op_write = operation != 2'd0;
        op_data = !operation[0];
      end
      default: begin
        op_write = 1'b0;
        op_data = 1'b0;
      end
    endcase
  end

  // run abort
  assign stop = busy && (!start || !core_enable);

  // A start is judged a cycle after its rise, with the syndrome port closed from
  // the rise on, so that a beat taken meanwhile is already in the queue count and
  // drops the start instead of being overwritten by the march.
  assign start_rise = state == IDLE && start && !start_q && core_enable;
  assign accept = state == IDLE && start_pending && start && core_enable && decoder_idle;
  assign start_claim = start_rise || start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_rbuf <= 1'b0;
      mismatch_clog <= 1'b0;
      start_q <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      mismatch_rbuf <= bist_mismatch_rbuf;
      mismatch_clog <= bist_mismatch_clog;
      start_q <= start;
      start_pending <= start_rise;
    end
  end

  // run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      pass_rbuf <= 1'b0;
      pass_clog <= 1'b0;
      fail_rbuf <= 1'b0;
      fail_clog <= 1'b0;
    end else if (stop) begin
      state <= IDLE;
      busy <= 1'b0;
    end else begin
      if (busy) begin
        fail_rbuf <= fail_rbuf || mismatch_rbuf;
        fail_clog <= fail_clog || mismatch_clog;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= ARM;
            busy <= 1'b1;
            done <= 1'b0;
            pass_rbuf <= 1'b0;
            pass_clog <= 1'b0;
            fail_rbuf <= 1'b0;
            fail_clog <= 1'b0;
          end
        end

        ARM: begin
          state <= select_rbuf || select_clog ? MARCH : FINISH;
        end

        MARCH: begin
          if (last_operation && (address == 8'hFF) && (element == 3'd4)) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_count == DRAIN_CYCLES) begin
            state <= !target_clog && test_clog ? MARCH : FINISH;
          end
        end

        FINISH: begin
          pass_rbuf <= test_rbuf && !fail_rbuf;
          pass_clog <= test_clog && !fail_clog;
          state <= REPORT;
        end

        REPORT: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // march registers, on the gated clock
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      test_rbuf <= 1'b0;
      test_clog <= 1'b0;
      target_clog <= 1'b0;
      element <= '0;
      operation <= '0;
      address <= '0;
      drain_count <= '0;
      bist_select_rbuf <= 1'b0;
      bist_select_clog <= 1'b0;
      bist_ce_rbuf <= 1'b0;
      bist_ce_clog <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
    end else if (stop) begin
      bist_select_rbuf <= 1'b0;
      bist_select_clog <= 1'b0;
      bist_ce_rbuf <= 1'b0;
      bist_ce_clog <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      case (state)
        // The selects were written with start and may reach clk one cycle later.
        ARM: begin
          test_rbuf <= select_rbuf;
          test_clog <= select_clog;
          bist_select_rbuf <= select_rbuf;
          bist_select_clog <= select_clog;
          target_clog <= !select_rbuf;
          element <= '0;
          operation <= '0;
          address <= '0;
        end

        MARCH: begin
          bist_ce_rbuf <= !target_clog;
          bist_ce_clog <= target_clog;
          bist_we <= op_write;
          bist_data <= op_data;
          bist_check <= !op_write;
          bist_addr <= element == 3'd3 ? ~address : address;
          if (!last_operation) begin
            operation <= operation + 2'd1;
          end else begin
            operation <= '0;
            address <= address + 8'd1;
            if (address == 8'hFF) begin
              if (element == 3'd4) begin
                element <= '0;
                drain_count <= '0;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        DRAIN: begin
          bist_ce_rbuf <= 1'b0;
          bist_ce_clog <= 1'b0;
          bist_check <= 1'b0;
          drain_count <= drain_count + 3'd1;
          if ((drain_count == DRAIN_CYCLES) && !target_clog && test_clog) begin
            target_clog <= 1'b1;
          end
        end

        FINISH: begin
          bist_select_rbuf <= 1'b0;
          bist_select_clog <= 1'b0;
        end

        default: ;
      endcase
    end
  end

  // march and collar clock enable
  // A stopped run drops busy with compares still in the collars, so the gate
  // stays open until they have passed. A compare left frozen there could be
  // reported as a failure by the next run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_on <= 1'b1;
    end else begin
      bist_on <= accept || busy || rbuf_compare_busy || clog_compare_busy;
    end
  end

  // Both macros are held from the cycle after a start is accepted, before the selects are
  // known, so that the core starts nothing meanwhile. A macro goes back to the core one
  // cycle after its collar has let it go.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbuf_owned <= 1'b0;
      clog_owned <= 1'b0;
    end else begin
      rbuf_owned <= accept || bist_select_rbuf || (state == ARM && select_rbuf && !stop);
      clog_owned <= accept || bist_select_clog || (state == ARM && select_clog && !stop);
    end
  end

endmodule
