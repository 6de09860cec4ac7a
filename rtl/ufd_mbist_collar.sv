module ufd_mbist_collar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,
  output logic [127:0] func_rdata,
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  output logic         bist_mismatch,
  output logic         compare_busy,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata
);

  logic select_q;
  logic ce_q;
  logic we_q;
  logic [7:0] addr_q;
  logic data_q;
  logic check_q;
  logic compare;
  logic expect_value;
  logic [15:0] group_mismatch;

  // bist requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      data_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      select_q <= bist_select;
      ce_q <= bist_select && bist_ce;
      we_q <= bist_we;
      addr_q <= bist_addr;
      data_q <= bist_data;
      check_q <= bist_select && bist_ce && bist_check;
    end
  end

  // macro access
  assign sram_ce = select_q ? ce_q : func_ce;
  assign sram_we = select_q ? we_q : func_we;
  assign sram_addr = select_q ? addr_q : func_addr;
  assign sram_wdata = select_q ? {128{data_q}} : func_wdata;
  assign func_rdata = sram_rdata;

  // compare in byte groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      expect_value <= 1'b0;
      group_mismatch <= '0;
      bist_mismatch <= 1'b0;
    end else begin
      compare <= check_q;
      expect_value <= data_q;
      for (int g = 0; g < 16; g++) begin
        group_mismatch[g] <= compare && (sram_rdata[8 * g +: 8] != {8{expect_value}});
      end
      bist_mismatch <= |group_mismatch;
    end
  end

  assign compare_busy = check_q || compare || (group_mismatch != '0) || bist_mismatch;

endmodule
