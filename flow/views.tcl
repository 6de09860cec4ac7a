# One corner in each session, so that the parasitics and the constraints
# written here see that corner alone.
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set ::env(FLOW_CORNERS) $corner
source [file dirname [info script]]/$level/setup.tcl

set ::clock_tree_built 1
load_stage final
set views_dir $::build_dir/views
set spef $views_dir/${level}_$corner.spef

if {![info exists ::env(VIEWS_MODE)]} {
    # parasitics, and the netlist once
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    if {[flow_setting VIEWS_NETLIST 0]} {
        write_verilog $views_dir/$level.v
    }
} else {
    # The mode's files are read over this corner's parasitics, because their
    # port budgets take the reference register from the tree's arrivals.
    read_spef $spef
    foreach sdc $::env(VIEWS_SDC) {
        read_sdc $sdc
    }
    write_sdc $views_dir/${level}_$::env(VIEWS_MODE).sdc
}
