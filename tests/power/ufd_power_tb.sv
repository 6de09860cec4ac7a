`timescale 1ns / 1ps

module ufd_power_tb;

  ufd_tb ufd_tb ();

  // u_tile_0, u_tile_3, whose activity the tile's power is computed from, the
  // top's units and the SRAMs' pins
  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "power.vcd";
    $dumpfile(dump_file);
    $dumpvars(1, ufd_tb.clk);
    $dumpvars(1, ufd_tb.hclk);
    $dumpvars(1, ufd_tb.tck);
    $dumpvars(1, ufd_tb.rst_n);
    $dumpvars(0, ufd_tb.dut.u_tile_0);
    $dumpvars(0, ufd_tb.dut.u_tile_3);
    $dumpvars(0, ufd_tb.dut.u_core_reset_sync);
    $dumpvars(0, ufd_tb.dut.u_regs);
    $dumpvars(0, ufd_tb.dut.u_tap);
    $dumpvars(0, ufd_tb.dut.u_mbist);
    $dumpvars(0, ufd_tb.dut.u_rbuf_collar);
    $dumpvars(0, ufd_tb.dut.u_clog_collar);
    $dumpvars(0, ufd_tb.dut.u_ingress);
    $dumpvars(0, ufd_tb.dut.u_round_ctrl);
    $dumpvars(0, ufd_tb.dut.u_merge);
    $dumpvars(0, ufd_tb.dut.u_egress);
    $dumpvars(0, ufd_tb.dut.u_spine);
    $dumpvars(0, ufd_tb.dut.u_power);
    $dumpvars(1, ufd_tb.dut.u_rbuf);
    $dumpvars(1, ufd_tb.dut.u_clog);
  end

endmodule
