source [file dirname [info script]]/../flow/lib/kit.tcl
source [file dirname [info script]]/../flow/lib/stage.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLOW_BUILD)
set views_dir $::env(FLAT_VIEWS)
set tile_views $::env(FLAT_TILE_VIEWS)
set_thread_count $::env(FLOW_THREADS)

# the tile as a module under the top, one corner
read_kit $corner
read_verilog $tile_views/ufd_tile.v
read_verilog $views_dir/ufd_top.v
link_design -hier ufd_top
if {![flow_hook timing_model]} { error "no hooks folder, so the timing model is not set" }

# parasitics of the top, then of each tile under its own path
read_spef $views_dir/ufd_top_$corner.spef

# The top's own netlist is flat, so its hierarchical instances are the tiles.
set tiles [get_cells -filter "is_hierarchical == 1" *]
if {![llength $tiles]} { error "no tile instance under ufd_top" }
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_views/ufd_tile_$corner.spef
}

# A driver with loads but no parasitics would be timed as an ideal wire.
# Outputs that drive nothing have no net in the SPEF and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}

# The mode's files as the sign-off reads them, after the tree, so that the
# port budgets take their reference register from the propagated arrivals.
# Names that match nothing here are kept for the report, apart from the
# other warnings that the first timing update gives.
set ::clock_tree_built 1
set unmatched {}
set warnings {}
foreach sdc $::env(FLAT_SDC) {
    tee -quiet -variable messages "read_sdc $sdc"
    foreach line [split $messages \n] {
        if {[string match {*not found*} $line]} {
            lappend unmatched "$sdc: $line"
        } elseif {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
            lappend warnings "$sdc: $line"
        }
    }
}
set_propagated_clock [all_clocks]

# figures, with recovery, removal and bounded crossings among them
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 && ![llength $unannotated] ? "pass" : "FAIL"}]

set report $out_dir/${mode}_$corner.rpt
set channel [open $report w]
puts $channel "flat timing of ufd_top, mode $mode, corner $corner"
puts $channel "tiles: [lmap tile $tiles { get_full_name $tile }]"
puts $channel "constraints: $::env(FLAT_SDC)"
puts $channel "\nconstraints that match nothing: [llength $unmatched]"
foreach line $unmatched { puts $channel "  $line" }
puts $channel "other warnings while reading them: [llength $warnings]"
foreach line $warnings { puts $channel "  $line" }
puts $channel ""
foreach line [split $annotation \n] {
    if {[string match Found* $line]} { puts $channel $line }
}
puts $channel "of these, drivers with loads: [llength $unannotated]"
foreach name [lrange $unannotated 0 19] { puts $channel "  $name" }
puts $channel "\nclock mean arrival (ps):"
foreach clock [all_clocks] {
    puts $channel [format "  %s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
puts $channel [format "\nsetup: wns %.1f ps, tns %.1f ps, %d failing endpoints" $setup_wns $setup_tns $setup_failing]
puts $channel [format "hold: wns %.1f ps, tns %.1f ps, %d failing endpoints\n" $hold_wns $hold_tns $hold_failing]
close $channel

# worst paths of each group
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 >> $report

set summary [format "%-11s %-6s %12.1f %12.1f %13d %12.1f %12.1f %13d %9d %11d  %s" $mode $corner \
    $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing \
    [llength $unmatched] [llength $unannotated] $verdict]
puts $summary
set channel [open $out_dir/${mode}_$corner.summary w]
puts $channel $summary
close $channel
