// Forces every output port of one switched tile to a level, as the benches
// do to stand for a tile whose supply is off.
`define UFD_FORCE_OUTPUTS(k, level) \
  force dut.u_tile_``k.sts_done = level; \
  force dut.u_tile_``k.sts_odd = level; \
  force dut.u_tile_``k.sts_overflow = level; \
  force dut.u_tile_``k.sts_error = level; \
  force dut.u_tile_``k.mrg_o_valid = level; \
  force dut.u_tile_``k.mrg_o_type = level; \
  force dut.u_tile_``k.mrg_o_data = level; \
  force dut.u_tile_``k.cor_valid = level; \
  force dut.u_tile_``k.cor_data = level; \
  force dut.u_tile_``k.cor_east = level; \
  force dut.u_tile_``k.cor_time = level; \
  force dut.u_tile_``k.cor_stamp = level; \
  force dut.u_tile_``k.halo_n_o_valid = level; \
  force dut.u_tile_``k.halo_n_o_data = level; \
  force dut.u_tile_``k.halo_n_o_stamp = level; \
  force dut.u_tile_``k.halo_n_i_ready = level; \
  force dut.u_tile_``k.halo_e_o_valid = level; \
  force dut.u_tile_``k.halo_e_o_data = level; \
  force dut.u_tile_``k.halo_e_o_stamp = level; \
  force dut.u_tile_``k.halo_e_i_ready = level; \
  force dut.u_tile_``k.halo_s_o_valid = level; \
  force dut.u_tile_``k.halo_s_o_data = level; \
  force dut.u_tile_``k.halo_s_o_stamp = level; \
  force dut.u_tile_``k.halo_s_i_ready = level; \
  force dut.u_tile_``k.halo_w_o_valid = level; \
  force dut.u_tile_``k.halo_w_o_data = level; \
  force dut.u_tile_``k.halo_w_o_stamp = level; \
  force dut.u_tile_``k.halo_w_i_ready = level; \
  force dut.u_tile_``k.scan_out = level;
