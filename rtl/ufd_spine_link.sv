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
  logic                  to_b_ready;
  logic                  to_a_ready;
  logic                  a_turn;
  logic                  b_turn;
  logic                  load_to_b;
  logic                  load_to_a;
  logic                  drain_to_b;
  logic                  drain_to_a;
  logic [HALO_W-1:0]     load_b_data;
  logic [STAMP_W-1:0]    load_b_stamp;
  logic [HALO_W-1:0]     load_a_data;
  logic [STAMP_W-1:0]    load_a_stamp;

  // an end whose tile does not take part turns each beat around with its stamp
  assign a_turn = !a_present && to_a_valid && to_b_ready;
  assign b_turn = !b_present && to_b_valid && to_a_ready;

  assign a_o_ready = to_b_ready;
  assign b_o_ready = to_a_ready;
  assign load_to_b = (a_present && a_o_valid && to_b_ready) || a_turn;
  assign load_to_a = (b_present && b_o_valid && to_a_ready) || b_turn;
  assign drain_to_b = (b_present && to_b_valid && b_i_ready) || b_turn;
  assign drain_to_a = (a_present && to_a_valid && a_i_ready) || a_turn;

  assign load_b_data = a_present ? a_o_data : '0;
  assign load_b_stamp = a_present ? a_o_stamp : to_a_stamp;
  assign load_a_data = b_present ? b_o_data : '0;
  assign load_a_stamp = b_present ? b_o_stamp : to_b_stamp;

  ufd_link_fifo #(
    .WIDTH                        (HALO_W + STAMP_W)
  ) u_to_b (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .push                         (load_to_b),
    .push_data                    ({load_b_stamp, load_b_data}),
    .ready                        (to_b_ready),
    .pop                          (drain_to_b),
    .head_valid                   (to_b_valid),
    .head_data                    ({to_b_stamp, to_b_data})
  );

  ufd_link_fifo #(
    .WIDTH                        (HALO_W + STAMP_W)
  ) u_to_a (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .push                         (load_to_a),
    .push_data                    ({load_a_stamp, load_a_data}),
    .ready                        (to_a_ready),
    .pop                          (drain_to_a),
    .head_valid                   (to_a_valid),
    .head_data                    ({to_a_stamp, to_a_data})
  );

  assign b_i_valid = b_present && to_b_valid;
  assign b_i_data = to_b_data;
  assign b_i_stamp = to_b_stamp;
  assign a_i_valid = a_present && to_a_valid;
  assign a_i_data = to_a_data;
  assign a_i_stamp = to_a_stamp;

endmodule
