source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage route

# the routed tile as the hand-off database, DEF, netlist and GDS
save_stage final
set ::gds_cells [lmap flavor {R L SL} { string cat $::kit_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
set ::gds_blocks {}
set ::gds_empty {}
flow_hook write_gds
