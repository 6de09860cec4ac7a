source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage cts
read_sdc $::sdc_file
kit_wire_rc
set_routing_layers -signal M2-M6 -clock M4-M6

# global route, repair on its wires
global_route -congestion_report_file $::build_dir/route.congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_setup [flow_setting SETUP_MARGIN_PS 10]
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route and fill
detailed_route -output_drc $::build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

# repair on the extracted wires, each round routed again
flow_hook routed_repair
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

extract_stage route
report_stage route
save_stage route
