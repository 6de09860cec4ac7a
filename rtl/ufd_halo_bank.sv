module ufd_halo_bank
  import ufd_pkg::*;
#(
  parameter bit OWNER = 1'b0
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         clear,
  input  logic                         start,
  input  logic [WINDOW-1:0][STAMP_W-1:0] stamps,
  input  logic [WINDOW-1:0][HALO_W-1:0] beats,
  input  logic [WINDOW-1:0][3:0]       edge_active,

  output logic [WINDOW-1:0][3:0][1:0]  other_growth,
  output logic [WINDOW-1:0][3:0]       other_slotted,
  output logic [WINDOW-1:0][3:0][3:0]  other_slot,
  output logic                         out_done,
  output logic                         in_done,
  output logic                         error,

  output logic                         o_valid,
  input  logic                         o_ready,
  output logic [HALO_W-1:0]            o_data,
  output logic [STAMP_W-1:0]           o_stamp,
  input  logic                         i_valid,
  output logic                         i_ready,
  input  logic [HALO_W-1:0]            i_data,
  input  logic [STAMP_W-1:0]           i_stamp
);

  localparam int COUNT_W = $clog2(WINDOW + 1);

  logic [COUNT_W-1:0]                  out_count;
  logic [COUNT_W-1:0]                  in_count;
  logic                                take;
  logic [STAMP_W-1:0]                  expected_stamp;
  logic [3:0]                          expected_active;
  logic [3:0]                          received_active;

  // outbound: one slice a cycle while the link takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= COUNT_W'(WINDOW);
      o_valid <= 1'b0;
      o_data <= '0;
      o_stamp <= '0;
    end else if (start) begin
      out_count <= '0;
      o_valid <= 1'b0;
    end else if (o_valid && !o_ready) begin
      o_valid <= 1'b1;
    end else if (out_count != COUNT_W'(WINDOW)) begin
      o_valid <= 1'b1;
      o_data <= beats[out_count];
      o_stamp <= stamps[out_count];
      out_count <= out_count + 1'b1;
    end else begin
      o_valid <= 1'b0;
    end
  end

  assign out_done = (out_count == COUNT_W'(WINDOW)) && !o_valid;

  // inbound: beats arrive in slice order, ready only inside the exchange
  assign take = i_valid && i_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_ready <= 1'b0;
      in_count <= '0;
    end else if (start) begin
      i_ready <= 1'b1;
      in_count <= '0;
    end else if (take) begin
      in_count <= in_count + 1'b1;
      if (in_count == COUNT_W'(WINDOW - 1)) begin
        i_ready <= 1'b0;
      end
    end
  end

  assign in_done = (in_count == COUNT_W'(WINDOW));

  // halves of the last exchange
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      other_growth <= '0;
    end else if (take) begin
      for (int s = 0; s < WINDOW; s++) begin
        if (in_count == COUNT_W'(s)) begin
          for (int p = 0; p < 4; p++) begin
            other_growth[s][p] <= i_data[p * HALO_FIELD_W +: 2];
          end
        end
      end
    end
  end

  // slots of the last exchange, on the owner sides only
  if (OWNER) begin : g_slots
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        other_slotted <= '0;
        other_slot <= '0;
      end else if (take) begin
        for (int s = 0; s < WINDOW; s++) begin
          if (in_count == COUNT_W'(s)) begin
            for (int p = 0; p < 4; p++) begin
              other_slotted[s][p] <= i_data[p * HALO_FIELD_W + 9];
              other_slot[s][p] <= i_data[p * HALO_FIELD_W + 2 +: 4];
            end
          end
        end
      end
    end
  end else begin : g_no_slots
    assign other_slotted = '0;
    assign other_slot = '0;
  end

  // stamp and active bits against this tile's own view of the slice
  always_comb begin
    expected_stamp = '0;
    expected_active = '0;
    for (int s = 0; s < WINDOW; s++) begin
      if (in_count == COUNT_W'(s)) begin
        expected_stamp = stamps[s];
        expected_active = edge_active[s];
      end
    end
    for (int p = 0; p < 4; p++) begin
      received_active[p] = i_data[p * HALO_FIELD_W + 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= take && ((i_stamp != expected_stamp) || (received_active != expected_active));
    end
  end

endmodule
