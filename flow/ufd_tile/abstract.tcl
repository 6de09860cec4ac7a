# one corner in this session, so the view takes that corner's clock-to-output
set ::env(FLOW_CORNERS) [expr {[info exists ::env(ABSTRACT_CORNER)] ? $::env(ABSTRACT_CORNER) : "ss"}]
source [file dirname [info script]]/setup.tcl
set corner $::env(FLOW_CORNERS)
set stage [flow_setting ABSTRACT_STAGE cts]

set ::clock_tree_built [expr {$stage ne "place"}]
load_stage $stage
kit_wire_rc

# the mode's constraints without port drivers, which the top gives itself
set source [open $::sdc_file]
set filtered [open $::build_dir/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $filtered $line }
}
close $source
close $filtered
read_sdc $::build_dir/abstract_$corner.sdc

if {$stage eq "route"} {
    extract_stage abstract_$corner
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ufd_tile_$corner $::build_dir/ufd_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -edge_detail 2 $::build_dir/ufd_tile.lef
    clear_pins_in_abstract [ord::get_db_block] $::build_dir/ufd_tile.lef M5 {M4 M6}
}
