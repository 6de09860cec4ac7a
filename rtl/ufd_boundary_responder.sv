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

  logic                  toward_valid;
  logic [STAMP_W-1:0]    toward_stamp;
  logic                  back_valid;
  logic [STAMP_W-1:0]    back_stamp;
  logic                  take;
  logic                  turn;

  // stage toward the mesh edge, the beat's data is dropped
  assign o_ready = !toward_valid;
  assign take = o_valid && !toward_valid;

  // turn around into the stage back to the tile
  assign turn = toward_valid && !back_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toward_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      toward_valid <= take || (toward_valid && !turn);
      back_valid <= turn || (back_valid && !i_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      toward_stamp <= o_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (turn) begin
      back_stamp <= toward_stamp;
    end
  end

  assign i_valid = back_valid;
  assign i_data = '0;
  assign i_stamp = back_stamp;

endmodule
