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
  reg [127:0] stuck_mask;
  reg [127:0] stuck_value;

  integer row;
  integer stuck_row;
  integer stuck_bit;
  integer stuck_level;
  reg [8*64-1:0] stuck_instance;
  reg faulty;

  // One cell of one instance holds a fixed level whatever is written to it.
  // The instance is chosen by a part of its path, with the row, bit and level
  // of the cell, all from plusargs.
  initial begin
    if (!$value$plusargs("stuck_instance=%s", stuck_instance))
      stuck_instance = "u_rbuf";
    if (!$value$plusargs("stuck_row=%d", stuck_row))
      stuck_row = 133;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))
      stuck_bit = 77;
    if (!$value$plusargs("stuck_level=%d", stuck_level))
      stuck_level = 0;
    faulty = path_holds($sformatf("%m"), $sformatf("%0s", stuck_instance));
    stuck_mask = faulty ? (128'd1 << stuck_bit) : 128'd0;
    stuck_value = stuck_level != 0 ? stuck_mask : 128'd0;
    if (faulty)
      $display("fakeram_256x128 %m: row %0d bit %0d stuck at %0d", stuck_row, stuck_bit, stuck_level);
  end

  function automatic reg path_holds(input string path, input string part);
    integer i;
    path_holds = 1'b0;
    for (i = 0; i + part.len() <= path.len(); i = i + 1)
      if (path.substr(i, i + part.len() - 1) == part)
        path_holds = 1'b1;
  endfunction

  // A write replaces the word, and every enabled cycle puts the old word on
  // rd_out, as in the project's own model.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && ((^addr_in) === 1'bx || we_in === 1'bx))) begin
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= addr_in == stuck_row ? (wd_in & ~stuck_mask) | stuck_value : wd_in;
      rd_out <= addr_in == stuck_row ? (mem[addr_in] & ~stuck_mask) | stuck_value : mem[addr_in];
    end
  end

endmodule
