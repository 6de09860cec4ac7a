module ufd_boundary_responder
  import ufd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  o_valid,
  output logic                  o_ready,
  input  logic [STAMP_W-1:0]    o_stamp,
  output logic                  i_valid,
  input  logic                  i_ready,
  output logic [HALO_W-1:0]     i_data,
  output logic [STAMP_W-1:0]    i_stamp
);

  logic                  back_valid;
  logic [STAMP_W-1:0]    back_stamp;

  // the beat's data is dropped and its stamp sent back to the tile
  ufd_link_fifo #(
    .WIDTH                        (STAMP_W)
  ) u_back (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .push                         (o_valid && o_ready),
    .push_data                    (o_stamp),
    .ready                        (o_ready),
    .pop                          (back_valid && i_ready),
    .head_valid                   (back_valid),
    .head_data                    (back_stamp)
  );

  assign i_valid = back_valid;
  assign i_data = '0;
  assign i_stamp = back_stamp;

endmodule
