source [file dirname [info script]]/setup.tcl

load_stage floorplan
read_sdc $::sdc_file
source [file dirname [info script]]/budgets.tcl
kit_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The router's repairs keep to the limits of the libraries and constraints,
# with no sharper edges of their own on nets into or over the blocks.
flow_hook repair_scope

# Scan outputs are held by scan_en before placement. Their functional mode
# output delay of 2,000 ps then reaches no register, where it otherwise made
# the placer read the clock as missed by 1.7 ns and buffer for it.
hold_scan_outputs $block [lmap index [lsort -integer [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] ? $index : [continue]}
}]] { string cat "scan_out\[$index\]" }] scan_en

# Global placement, timing and routing driven, round the placed blocks. The
# merge arbiter packs its tables at the spine's centre, and at 1,000 ps its
# repairs left more wire there than detailed routing could fill.
global_placement -timing_driven -routability_driven -density [flow_setting TOP_PLACE_DENSITY 0.6] \
    -random_seed [flow_setting FLOW_SEED 1]

# The top's own chains, one domain each but for clk, which has two; no chain
# ends on a synchronizer's first stage.
set row_band [expr {4 * 270}]
set lengths {}
lappend lengths {*}[stitch_domain $block clk {scan_in[16] scan_in[17]} {scan_out[16] scan_out[17]} $row_band *_sync*first* 1]
lappend lengths {*}[stitch_domain $block hclk {scan_in[18]} {scan_out[18]} $row_band *_sync*first*]
lappend lengths {*}[stitch_domain $block tck {scan_in[19]} {scan_out[19]} $row_band *_sync*first*]
puts "scan chains: $lengths"

# a buffer at every switching port, then electrical repair, legal places
# and setup repair before the tree
buffer_ports

# The nets from input pins to their buffers stay as they are: a later repair
# once took trst_n's buffer out and left the pin driving TAP flip-flops.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk tck} || [llength [$net getITerms]] != 1} continue
    $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair before the spares: at 1,000 ps it moves control registers by
# up to 12 um, which left an egress register 32.5 um from its nearest group
# when the groups were placed first.
estimate_parasitics -placement
repair_setup 0
detailed_placement

# Spare groups for metal-only fixes, about 2% of the top's own logic cells,
# at sites spread over the legalized control registers of each clock domain,
# so that a group near a register has flip-flops on its clock, none farther
# than 20 um from a site, each group in the free sites nearest its site and
# its flip-flops spliced into their domain's chain. The merge arbiter's
# root table, forest and request data are storage and have none.
set spare_groups [expr {int(round(0.02 * [logic_cell_count $block] / [spare_group_size]))}]
set control [control_registers $block {u_regs/* u_round_ctrl/* u_egress/* u_ingress/* u_power/* u_mbist/* u_tap/* u_merge/*} {
    u_merge/head_data* u_merge/second_data* u_merge/tile_mrg_i_data* u_merge/u_table.bflag* u_merge/u_table.parity*
    u_merge/u_table.registered* u_merge/u_table.root* u_merge/u_forest.has_up* u_merge/u_forest.mark*
    u_merge/u_forest.own_bflag* u_merge/u_forest.tag* u_merge/u_forest.token* u_merge/u_forest.up*}]
set domains {}
foreach clock {clk hclk tck} { dict set domains $clock {} }
foreach inst $control { dict lappend domains [clock_root [$inst findITerm CLK]] $inst }
set placed [place_spare_groups $block $spare_groups $domains \
    {clk {scan_in[16] scan_in[17]} hclk scan_in[18] tck scan_in[19]} scan_en 20.0 $::build_dir/spares.txt]
puts "spares: $placed groups of [spare_group_size] cells for [llength $control] control registers\
    ([join [lmap {clock registers} $domains { string cat "$clock [llength $registers]" }] {, }])"

write_chains $block $::build_dir/chains.txt \
    {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19]}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place

# global route for the overflow at the spine's centre
global_route -allow_congestion -verbose -congestion_report_file $::build_dir/place.congestion.rpt
save_stage place
