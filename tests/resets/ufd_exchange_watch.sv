`timescale 1ns / 1ps

module ufd_exchange_watch (
  input logic clk,
  input logic rst_n,
  input logic o_valid
);

  int resets = 0;
  int held = 0;
  logic rst_q = 1'b1;

  // a core reset that falls while this bank holds an outbound beat
  always @(posedge clk) begin
    if (rst_q && !rst_n) begin
      resets++;
      if (o_valid)
        held++;
    end
    rst_q <= rst_n;
  end

  final begin
    if (held > 0)
      $display("watch: %m held an outbound beat at %0d of %0d resets", held, resets);
  end

endmodule

// Bound into every halo bank; the make target counts the east banks' lines,
// since whether a reset meets a held beat shows at no port.
bind ufd_halo_bank ufd_exchange_watch u_exchange_watch (
  .clk(clk),
  .rst_n(rst_n),
  .o_valid(o_valid)
);
