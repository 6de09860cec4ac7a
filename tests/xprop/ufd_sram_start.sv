`timescale 1ns / 1ps

// Bound into the SRAM model: its words and its output start from random
// levels, as a memory does at power-up, so that the only unknowns of the run
// are the switched row's outputs.
module ufd_sram_start;

  initial begin
    for (int row = 0; row < 256; row++)
      fakeram_256x128.mem[row] = {$urandom, $urandom, $urandom, $urandom};
    fakeram_256x128.rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

endmodule

bind fakeram_256x128 ufd_sram_start u_start ();
