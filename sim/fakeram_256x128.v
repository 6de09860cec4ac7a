module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer row;

  // A write replaces the word, where the kit's own model ORs it into the old one. Every
  // enabled cycle puts the old word on rd_out, and rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && ((^addr_in) === 1'bx || we_in === 1'bx))) begin
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
