module ufd_clamp #(
  parameter int WIDTH
) (
  input  logic [3:0]            enable,
  input  logic [3:0][WIDTH-1:0] data_in,
  output logic [3:0][WIDTH-1:0] data_out
);

  for (genvar t = 0; t < 4; t++) begin : g_tile
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      ufd_iso_and u_iso (
        .data_in(data_in[t][i]),
        .enable(enable[t]),
        .data_out(data_out[t][i])
      );
    end
  end

endmodule
