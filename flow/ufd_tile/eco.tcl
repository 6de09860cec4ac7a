# A timing round on the routed tile with the sign-off's own parasitics: only
# new and resized cells move, and only the nets they touch are routed again.
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage route
read_sdc $::sdc_file
kit_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
foreach corner {ss ff} {
    read_spef -corner $corner [flow_setting ECO_SPEF_DIR build/signoff/ufd_tile/parasitics]/$corner.spef
}

# cells that stand stay locked while the repair's cells are legalized
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
set before [dict create]
foreach net [$block getNets] { dict set before [$net getName] [llength [$net getITerms]] }

global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
foreach inst $standing { $inst setPlacementStatus PLACED }

# wires of the nets whose pins changed are routed anew
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
detailed_route -output_drc $::build_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

extract_stage eco
report_stage eco
save_stage eco
