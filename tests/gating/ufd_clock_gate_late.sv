module ufd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  logic enable_late;

  always_ff @(posedge clk)
    enable_late <= enable;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable_late),
    .SE(scan_enable),
    .GCLK(gated_clk)
  );

endmodule
