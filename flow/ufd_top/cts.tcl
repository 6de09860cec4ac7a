source [file dirname [info script]]/setup.tcl

load_stage place
read_sdc $::sdc_file
source [file dirname [info script]]/budgets.tcl
kit_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Trees of clk, hclk and tck. The tiles' clock pins count with the latency
# inside them that their views state, so the top's registers meet the tiles'
# on time.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -max_skew 30
set ::clock_tree_built 1

# port budgets now count from the trees' mean arrivals
read_sdc $::sdc_file
source [file dirname [info script]]/budgets.tcl
estimate_parasitics -placement

# The arbiter's registers as one group (arbiter_leaves.tcl), by the
# estimates of unrouted wires here and of global routes in the route stage
source [file dirname [info script]]/arbiter_leaves.tcl
even_arbiter_leaves 4.0
if {[llength [lift_arbiter_leaves 4.0]]} {
    even_arbiter_leaves 4.0
}
detailed_placement
estimate_parasitics -placement
repair_setup [flow_setting SETUP_MARGIN_PS 10]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::build_dir/cts.skew.rpt
report_stage cts
save_stage cts
