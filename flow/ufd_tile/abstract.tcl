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

# The mean clock arrival at the registers, behind the clock pin, from which
# the top's flow counts each port's budget. It is written once the views are,
# so that propagating the clock here changes neither.
set_propagated_clock [all_clocks]
set arrivals {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} { lappend arrivals $arrival }
}
if {![llength $arrivals]} { error "no register clock pin has an arrival" }
set channel [open $::build_dir/ufd_tile_insertion_$corner.tcl w]
puts $channel [format "set ::tile_insertion_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $channel
