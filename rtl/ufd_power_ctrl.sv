module ufd_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       cfg_row_clock_enable,
  input  logic       cfg_row_reset_release,
  input  logic       cfg_clamp_release,
  input  logic       cfg_row_active,
  input  logic       tap_clamp_release,
  output logic       row_clk,
  output logic [3:0] row_rst_n,
  output logic [3:0] clamp_enable,
  output logic       row_active,
  output logic       row_ready
);

  // row clock cycles in reset
  localparam logic [4:0] RESET_CYCLES = 5'd16;

  logic clock_enable;
  logic [4:0] reset_count;
  logic reset_release;
  logic [3:0] clamp_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      reset_count <= '0;
      row_rst_n <= '0;
      clamp_release <= '0;
      row_ready <= 1'b0;
      row_active <= 1'b0;
    end else begin
      clock_enable <= cfg_row_clock_enable;
      if (!clock_enable) begin
        reset_count <= '0;
      end else if (reset_count != RESET_CYCLES) begin
        reset_count <= reset_count + 5'd1;
      end
      row_rst_n <= {4{reset_release}};
      clamp_release <= {4{cfg_clamp_release && row_rst_n[0]}};
      row_ready <= cfg_clamp_release && row_rst_n[0];
      row_active <= cfg_row_active;
    end
  end

  assign reset_release = cfg_row_reset_release && clock_enable && reset_count == RESET_CYCLES;

  ufd_clock_gate u_row_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_enable(scan_en),
    .gated_clk(row_clk)
  );

  // In test mode the clamps follow the TAP bit, which sits off the scan chains, so that
  // shifting never opens or closes them.
  assign clamp_enable = test_mode ? {4{tap_clamp_release}} : clamp_release;

endmodule
