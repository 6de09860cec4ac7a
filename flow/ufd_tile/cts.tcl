source [file dirname [info script]]/setup.tcl

load_stage place
read_sdc $::sdc_file
kit_wire_rc
set_routing_layers -signal M2-M6 -clock M4-M6

# one tree from the clock pin, buffers of the regular threshold
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -max_skew 30
set ::clock_tree_built 1

# port budgets now count from the tree's mean arrival
read_sdc $::sdc_file
estimate_parasitics -placement
repair_setup [flow_setting SETUP_MARGIN_PS 10]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::build_dir/cts.skew.rpt
report_stage cts
save_stage cts
