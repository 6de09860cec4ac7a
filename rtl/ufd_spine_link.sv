module ufd_spine_link
  import ufd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  a_present,
  input  logic                  b_present,

  input  logic                  a_o_valid,
  output logic                  a_o_ready,
  input  logic [HALO_W-1:0]     a_o_data,
  input  logic [STAMP_W-1:0]    a_o_stamp,
  output logic                  a_i_valid,
  input  logic                  a_i_ready,
  output logic [HALO_W-1:0]     a_i_data,
  output logic [STAMP_W-1:0]    a_i_stamp,

  input  logic                  b_o_valid,
  output logic                  b_o_ready,
  input  logic [HALO_W-1:0]     b_o_data,
  input  logic [STAMP_W-1:0]    b_o_stamp,
  output logic                  b_i_valid,
  input  logic                  b_i_ready,
  output logic [HALO_W-1:0]     b_i_data,
  output logic [STAMP_W-1:0]    b_i_stamp
);

  logic                  to_b_valid;
  logic [HALO_W-1:0]     to_b_data;
  logic [STAMP_W-1:0]    to_b_stamp;
  logic                  to_a_valid;
  logic [HALO_W-1:0]     to_a_data;
  logic [STAMP_W-1:0]    to_a_stamp;
  logic                  a_turn;
  logic                  b_turn;
  logic                  load_to_b;
  logic                  load_to_a;
  logic                  drain_to_b;
  logic                  drain_to_a;

  // an end whose tile does not take part turns each beat around with its stamp
  assign a_turn = !a_present && to_a_valid && !to_b_valid;
  assign b_turn = !b_present && to_b_valid && !to_a_valid;

  // each stage takes a beat only while empty
  assign a_o_ready = !to_b_valid;
  assign b_o_ready = !to_a_valid;
  assign load_to_b = (a_present && a_o_valid && !to_b_valid) || a_turn;
  assign load_to_a = (b_present && b_o_valid && !to_a_valid) || b_turn;
  assign drain_to_b = (b_present && to_b_valid && b_i_ready) || b_turn;
  assign drain_to_a = (a_present && to_a_valid && a_i_ready) || a_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      to_b_valid <= 1'b0;
      to_a_valid <= 1'b0;
    end else begin
      to_b_valid <= load_to_b || (to_b_valid && !drain_to_b);
      to_a_valid <= load_to_a || (to_a_valid && !drain_to_a);
    end
  end

  always_ff @(posedge clk) begin
    if (load_to_b) begin
      to_b_data <= a_present ? a_o_data : '0;
      to_b_stamp <= a_present ? a_o_stamp : to_a_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (load_to_a) begin
      to_a_data <= b_present ? b_o_data : '0;
      to_a_stamp <= b_present ? b_o_stamp : to_b_stamp;
    end
  end

  assign b_i_valid = b_present && to_b_valid;
  assign b_i_data = to_b_data;
  assign b_i_stamp = to_b_stamp;
  assign a_i_valid = a_present && to_a_valid;
  assign a_i_data = to_a_data;
  assign a_i_stamp = to_a_stamp;

endmodule
