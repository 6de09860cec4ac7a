module ufd_ingress
  import ufd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_hold,
  input  logic                  bist_claim,

  input  logic                  syn_valid,
  output logic                  syn_ready,
  input  logic [BEAT_W-1:0]     syn_data,

  output logic [8:0]            queue_count,

  input  logic                  take_request,
  output logic                  take_grant,
  output logic [STAMP_W-1:0]    take_stamp,
  output logic [15:0]           take_age,

  input  logic                  row_read_request,
  input  logic                  row_read_next,
  input  logic [STAMP_W-1:0]    row_read_address,
  output logic                  row_read_valid,

  output logic                  rbuf_ce,
  output logic                  rbuf_we,
  output logic [STAMP_W-1:0]    rbuf_addr,
  output logic [BEAT_W-1:0]     rbuf_wdata,
  output logic                  rbuf_on
);

  localparam int AGE_DEPTH = 4;
  localparam logic [15:0] AGE_MAX = 16'hffff;

  logic                  accept;
  logic                  write_pending;
  logic [BEAT_W-1:0]     write_data;
  logic [STAMP_W-1:0]    write_stamp;
  logic [STAMP_W-1:0]    head_stamp;
  logic [8:0]            count;
  logic [8:0]            count_next;
  logic                  row_grant;
  logic                  row_valid_q;
  logic [15:0]           age [AGE_DEPTH];
  logic [15:0]           age_source [AGE_DEPTH];
  logic [2:0]            timed;
  logic [2:0]            timed_after_pop;
  logic                  untimed_waiting;
  logic                  push;
  logic                  ready_next;

  // beat capture
  assign accept = syn_valid && syn_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_data <= syn_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_stamp <= '0;
    end else if (write_pending) begin
      write_stamp <= write_stamp + 1'b1;
    end
  end

  // round buffer access, write before take before register read
  assign take_grant = take_request && !write_pending && (count != '0) && !bist_hold;
  assign row_grant = row_read_request && !row_valid_q && !write_pending && !take_request && !bist_hold;

  assign rbuf_ce = (write_pending && !bist_hold) || take_grant || row_grant;
  assign rbuf_we = write_pending && !bist_hold;
  assign rbuf_wdata = write_data;

  always_comb begin
    rbuf_addr = row_read_address;
    if (write_pending) begin
      rbuf_addr = write_stamp;
    end else if (take_grant) begin
      rbuf_addr = head_stamp;
    end
  end

  // round buffer clock enable
  // A register read can be granted in the first cycle of its request, so the
  // enable takes the request's next value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbuf_on <= 1'b1;
    end else begin
      rbuf_on <= accept || (count != '0) || bist_hold || row_read_next;
    end
  end

  // queue count and head
  // The march overwrites every row, so the queue is dropped while the BIST owns the buffer.
  assign count_next = count + {8'd0, accept} - {8'd0, take_grant};
  assign ready_next = (count_next != 9'd256) && !bist_hold && !bist_claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_stamp <= '0;
      syn_ready <= 1'b0;
    end else if (bist_hold) begin
      count <= '0;
      head_stamp <= write_stamp + {7'd0, write_pending};
      syn_ready <= 1'b0;
    end else begin
      count <= count_next;
      syn_ready <= ready_next;
      if (take_grant) begin
        head_stamp <= head_stamp + 1'b1;
      end
    end
  end

  assign queue_count = count;
  assign take_stamp = head_stamp;

  // register row reads, the row is on the read data one cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_grant;
    end
  end

  assign row_read_valid = row_valid_q;

  // arrival ages of the oldest queued rounds
  // A round that arrives behind AGE_DEPTH timed rounds starts its age when a
  // place frees up, so its wait is counted short. An age starts at 2 so that
  // the count includes the accepting edge and the edge that takes the round.
  assign timed_after_pop = timed - {2'd0, take_grant};
  assign untimed_waiting = (count != {6'd0, timed});
  assign push = (timed_after_pop != 3'(AGE_DEPTH)) && (accept || untimed_waiting);
  assign take_age = age[0];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      timed <= '0;
    end else begin
      timed <= timed_after_pop + {2'd0, push};
    end
  end

  always_comb begin
    for (int i = 0; i < AGE_DEPTH; i++) begin
      age_source[i] = age[i];
      if (take_grant && (i < AGE_DEPTH - 1)) begin
        age_source[i] = age[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < AGE_DEPTH; i++) begin
      if (push && (3'(i) == timed_after_pop)) begin
        age[i] <= 16'd2;
      end else if (age_source[i] != AGE_MAX) begin
        age[i] <= age_source[i] + 1'b1;
      end else begin
        age[i] <= age_source[i];
      end
    end
  end

endmodule
