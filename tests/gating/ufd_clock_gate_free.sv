module ufd_clock_gate_free (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
