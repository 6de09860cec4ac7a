# The spine's bit order, west to east along the pin edge: each halo group
# lies above its own bank (w at the west end, e at the east end, n over the
# pin-edge bank and s between the merge pins and the east bank), control and
# syndrome bits meet the round controller's lanes west of the clock, merge and
# corrections east of it. Both rows share this order, since the upper row's
# mirror keeps x.
proc halo_group {side} {
    return [list halo_${side}_o_valid halo_${side}_o_ready halo_${side}_o_data halo_${side}_o_stamp \
                 halo_${side}_i_valid halo_${side}_i_ready halo_${side}_i_data halo_${side}_i_stamp]
}
set spine_order [concat \
    [halo_group w] [halo_group n] \
    {rst_n tile_id ctl_valid ctl_op ctl_dist ctl_flush syn_filled syn_stamp syn_events} \
    {sts_done sts_odd sts_overflow sts_error} \
    {clk} \
    {mrg_o_valid mrg_o_ready mrg_o_type mrg_o_data mrg_i_valid mrg_i_type mrg_i_data} \
    {cor_valid cor_ready cor_stamp cor_data cor_east cor_time} \
    {scan_en test_mode scan_in scan_out} \
    [halo_group s] [halo_group e]]

set pin_bits [expand_ports $block $spine_order]
set signal_ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[llength $pin_bits] != [llength $signal_ports]} {
    error "pin order names [llength $pin_bits] of [llength $signal_ports] ports"
}

# Between the core's short edges, on M5, each pin reaching half-way to the
# core, with M4 and M6 kept free above the pins for the top's vias.
set core [$block getCoreArea]
set pin_depth [expr {([[$block getDieArea] yMax] - [$core yMax]) / 2}]
place_edge_pins $block north M5 $pin_bits [$core xMin] [$core xMax] $pin_depth
clear_over_pins $block north $pin_depth {M4 M6}
