source [file dirname [info script]]/setup.tcl

load_stage floorplan
read_sdc $::sdc_file
kit_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement, timing driven, round the placed blocks
global_placement -timing_driven -density [flow_setting TOP_PLACE_DENSITY 0.6] \
    -random_seed [flow_setting FLOW_SEED 1]

# The top's own chains, one domain each but for clk, which has two; no chain
# ends on a synchronizer's first stage.
set row_band [expr {4 * 270}]
set lengths {}
lappend lengths {*}[stitch_domain $block clk {scan_in[16] scan_in[17]} {scan_out[16] scan_out[17]} $row_band *_sync*first* 1]
lappend lengths {*}[stitch_domain $block hclk {scan_in[18]} {scan_out[18]} $row_band *_sync*first*]
lappend lengths {*}[stitch_domain $block tck {scan_in[19]} {scan_out[19]} $row_band *_sync*first*]
puts "scan chains: $lengths"
write_chains $block $::build_dir/chains.txt \
    {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19]}
hold_scan_outputs $block [lmap index [lsort -integer [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] ? $index : [continue]}
}]] { string cat "scan_out\[$index\]" }] scan_en

# a buffer at every switching port, then electrical repair, legal places
# and setup repair before the tree
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
if {[worst_slack -max] < 0} {
    kit_allow_slvt
    repair_timing -setup -sequence {vt_swap size}
    kit_dont_use
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place

# global route for the overflow at the spine's centre
global_route -allow_congestion -verbose -congestion_report_file $::build_dir/place.congestion.rpt
save_stage place
