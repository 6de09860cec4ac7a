source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage cts
read_sdc $::sdc_file
source [file dirname [info script]]/budgets.tcl
kit_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# global route, repair on its wires
global_route -congestion_report_file $::build_dir/route.congestion.rpt
estimate_parasitics -global_routing
# Slews keep 20% in hand on global routes. The scan enable is held at 0 in
# the mode the flow reads, and repair passes over constant nets, so its case
# analysis is lifted for this repair: otherwise a scan enable net of 37 pins
# came out of detailed routing 0.3% over its slew limit in the sign-off.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_setup [flow_setting SETUP_MARGIN_PS 10]
# Hold on global routes: misses alone, with a margin just under zero. At zero
# or above, the router also pads every endpoint that meets hold narrowly, and
# on estimated wires it padded 1,682 endpoints with 3,226 buffers (4,455 at a
# margin of 5 ps), most of which the extracted wires did not need. The repair
# on extracted wires below keeps its 5 ps margin and pads where the routed
# wires are narrow.
repair_timing -hold -hold_margin -0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# A detailed route that leaves violations is called again from its own wires,
# up to twice: release 1.8's trial route ended with one short at the
# arbiter's west side after eleven rounds, which stopped its extraction.
proc route_clean {} {
    set report $::build_dir/route.drc.rpt
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7
        set handle [open $report]
        set markers [regexp -all -line {^violation type} [read $handle]]
        close $handle
        puts "detailed route, call $call: $markers violations"
        if {$markers == 0} { return }
    }
}

# The arbiter's leaves are sized on the extracted wires of a trial route
# (arbiter_leaves.tcl), since estimates left the drivers 5 to 15 ps off that
# they had sized. The trial is then taken back, wires and all, and the sizes
# go onto the global routes, so that the one detailed route sees them and no
# finished route is opened again for them.
source [file dirname [info script]]/arbiter_leaves.tcl
flow_hook trial_open
route_clean
extract_stage arbiter
set leaf_sizes [even_arbiter_leaves 2.0]
set leaf_moves [move_arbiter_outliers 8.0]
flow_hook trial_undo
dict for {name master} $leaf_sizes {
    replace_cell [get_cells $name] $master
}
if {[dict size $leaf_sizes] || [dict size $leaf_moves]} {
    route_resized [dict keys $leaf_sizes] $leaf_moves
}

# detailed route
route_clean
extract_stage arbiter_routed
report_arbiter_spread "after detailed routing, SS"

# Repair on the extracted wires, each round routed again. The top aims 15 ps
# past zero, since at 5 ps a path from cor_ready into an egress clock gate
# met here and missed the sign-off by 4.5 ps.
set ::routed_setup_margin 15
set ::routed_design_args {-slew_margin 10 -cap_margin 10}

# SLVT is open to this last repair, which changes few cells: with LVT and RVT
# alone it ended 0.3 ps past zero, and syn_valid into u_ingress/syn_ready then
# missed the sign-off by 13.6 ps.
kit_allow_slvt
flow_hook routed_repair
kit_dont_use
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

extract_stage route
report_arbiter_spread "after the last routing, SS"
report_stage route
save_stage route
