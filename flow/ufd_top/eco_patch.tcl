# Release 1.2.1 in spare cells: STATUS[16] ROW_READY and EVENTS[0]
# CLOG_FULL_SEEN of u_regs (doc/interface.rst, Register map). The patch is
# the gate-level form of the RTL change against release 1.2:
#
#   REG_STATUS: read_value[16] = row_ready_q
#   REG_EVENTS: read_value[0] = clog_full_seen
#   clog_full_seen <= rst_n & (clog_full_q | clog_full_seen & !(write_strobe & index == 14 & link_wdata[0]))
#
# Release 1.2's netlist already holds the terms it needs, found by
# scripts/eco_nets.py on that netlist and proved there over every value of
# their registers (eco_taps.txt, make eco-nets). Each entry below names the
# net, the cell that drives it in release 1.2 and what it carries, so that the
# stage stops if the start is not release 1.2. The reset's buffer net11100
# looked like !rst_n on random patterns but also carries MAX_CYCLES' clearing
# read, so a tap of a reset tree is taken only where the proof holds.
#
#   exec_rst     link_state == EXECUTE & rst_n: the load enable of response_data
#   hit          link_addr[9:5] == 0
#   write_hit_n  !(write_strobe), write_strobe holding hit
#   index_a2     link_addr[2]
#   index_a3     link_addr[3]
#   index_2_n    !(link_addr[4] == 0 & link_addr[1:0] == 2): 0 at index 2, 6, 10, 14
#   index_3_n    !(link_addr[4:0] == 3)
#   wdata0_n     !link_wdata[0], the register's output
#   clog_n       !clog_full_q, the register's output
#   ready_n      !row_ready_q, the register's output
#   reset        !rst_n, the inverter of the core reset's tree near group 09
#   read_0       response_data[0]'s next value: read_value[0] & rst_n
#   read_16      response_data[16]'s next value: read_value[16] & rst_n
set eco_taps {
    exec_rst    u_regs/_0590_  u_regs/_1649_
    hit         u_regs/_0523_  u_regs/_1557_
    write_hit_n u_regs/_0525_  u_regs/_1559_
    index_a2    u_regs/_0520_  u_regs/_1554_
    index_a3    u_regs/_0537_  u_regs/_1596_
    index_2_n   u_regs/_0519_  u_regs/_1553_
    index_3_n   u_regs/_1135_  u_regs/_2207_
    wdata0_n    u_regs/_0428_  {u_regs/link_wdata[0]$_SDFFE_PP0P_}
    clog_n      u_regs/_0094_  {u_regs/clog_full_q$_SDFF_PP0_}
    ready_n     u_regs/_0119_  {u_regs/row_ready_q$_SDFF_PP0_}
    reset       u_regs/_0527_  u_regs/_1561_
    read_0      net16341       u_regs/rebuffer16341
    read_16     net12225       u_regs/remap25088
}

# The two next-value nets leave response_data[0] and [16] for the OR gates.
set eco_moved_loads {
    {u_regs/response_data[0]$_DFFE_PP_}  D read_0_events
    {u_regs/response_data[16]$_DFFE_PP_} D read_16_ready
}

# Spare cells and their inputs, by group. Group 02 lies beside response_data
# and the link decode, group 09 beside clog_full_q, row_ready_q and the index
# decode. high is the group's TIEHI net; inputs not named keep their ties.
#
#   access_n        = !(exec_rst & hit)
#   index_3_2_n     = !(link_addr[3] & link_addr[2])
#   access          = exec_rst & hit
#   events_read     = exec_rst & hit & link_addr[3:2] == 3
#   events_clear_hi = write_strobe & link_addr[3:2] == 3
#   read_0_events   = read_0 | events_read & events_seen_lo: index 14 reads the flag
#   read_16_ready   = read_16 | access & ready_index: index 3 reads ROW_READY
#   events_seen_lo  = index_2_n == 0 & clog_full_seen
#   events_clear_lo = index_2_n == 0 & link_wdata[0]
#   ready_index     = index 3 & row_ready_q
#   events_keep_n   = !clog_full_seen | events_clear_hi & events_clear_lo
#   events_next     = rst_n & (clog_full_q | !events_keep_n)
set eco_cells {
    spare_02_nand2_0 {A exec_rst B hit Y access_n}
    spare_02_nand2_1 {A index_a2 B index_a3 Y index_3_2_n}
    spare_02_nor2_0  {A access_n B index_3_2_n Y events_read}
    spare_02_nor2_1  {A write_hit_n B index_3_2_n Y events_clear_hi}
    spare_02_inv_0   {A access_n Y access}
    spare_02_ao22_0  {A1 read_0 A2 spare_02_high B1 events_read B2 events_seen_lo Y read_0_events}
    spare_02_ao22_1  {A1 read_16 A2 spare_02_high B1 access B2 ready_index Y read_16_ready}
    spare_09_nor2_0  {A index_2_n B events_seen_n Y events_seen_lo}
    spare_09_nor2_1  {A index_2_n B wdata0_n Y events_clear_lo}
    spare_09_aoi22   {A1 index_3_n A2 spare_09_high B1 ready_n B2 spare_09_high Y ready_index}
    spare_09_ao22_0  {A1 events_seen_n A2 spare_09_high B1 events_clear_hi B2 events_clear_lo Y events_keep_n}
    spare_09_aoi21   {A1 clog_n A2 events_keep_n B reset Y events_next}
    spare_09_dff_0   {D events_next}
}

# The flip-flop keeps its clock (a leaf of the clk tree), its scan input and
# enable, and its place in the chain: its QN, the chain's next scan input,
# becomes the flag's inverse, events_seen_n.
set eco_register {spare_09_dff_0 QN events_seen_n}

# registers of the RTL held in spare flip-flops, for the equivalence check
set eco_register_names {
    {u_regs/clog_full_seen$_SDFF_PP0_} spare_09_dff_0
}
