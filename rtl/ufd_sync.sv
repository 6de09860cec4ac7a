module ufd_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_value,
  input  logic data_in,
  output logic data_out
);

  logic first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= reset_value;
      data_out <= reset_value;
    end else begin
      first <= data_in;
      data_out <= first;
    end
  end

endmodule
