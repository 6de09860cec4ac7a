source [file dirname [info script]]/../flow/lib/kit.tcl
source [file dirname [info script]]/../flow/lib/stage.tcl

set level $::env(AGREE_LEVEL)
set mode $::env(AGREE_MODE)
set corner $::env(AGREE_CORNER)
set out_dir $::env(FLOW_BUILD)
set tile_views $::env(AGREE_TILE_VIEWS)
set top_views $::env(AGREE_TOP_VIEWS)
set count [flow_setting AGREE_COUNT 20]
set_thread_count $::env(FLOW_THREADS)

# The top alone from its final database, the tile as its Liberty view; the
# flat run from the hand-off netlists, the tile as a module under its path.
# Both read the views' parasitics.
if {$level eq "top"} {
    read_kit $corner [dict create $tile_views/ufd_tile.lef [dict create $corner $tile_views/ufd_tile_$corner.lib]]
    read_db $::env(AGREE_TOP_DB)
    read_spef $top_views/ufd_top_$corner.spef
} else {
    read_kit $corner
    read_verilog $tile_views/ufd_tile.v
    read_verilog $top_views/ufd_top.v
    link_design -hier ufd_top
    read_spef $top_views/ufd_top_$corner.spef
    set tiles [get_cells -filter "is_hierarchical == 1" *]
    if {![llength $tiles]} { error "no tile instance under ufd_top" }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_views/ufd_tile_$corner.spef
    }
}
if {![flow_hook timing_model]} { error "no hooks folder, so the timing model is not set" }

set ::clock_tree_built 1
foreach sdc $::env(AGREE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Port budgets count from each clock's mean arrival at the registers, and
# the flat run's registers include the tiles' own.
set channel [open $out_dir/${level}_${mode}_$corner.means w]
foreach clock [all_clocks] {
    puts $channel [format "%s\t%.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $channel

# a pin of a tile, as a macro pin at the top or inside its module when flat
proc on_tile {pin} {
    if {[get_property $pin is_port]} { return 0 }
    if {[regexp {^u_tile_[0-9]+/} [get_full_name $pin]] && $::level eq "flat"} { return 1 }
    return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "ufd_tile"}]
}

proc touches_tile {path} {
    foreach point [get_property $path points] {
        if {[on_tile [get_property $point pin]]} { return 1 }
    }
    return 0
}

proc clock_name {clock} {
    if {$clock eq ""} { return "-" }
    return [get_name $clock]
}

# the path's figures, with the clocks of its ports' delays
proc path_fields {check path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    return [list $check [get_full_name $start] [get_full_name $end] \
        [expr {[get_property $start is_port] ? [clock_name [get_property $path startpoint_clock]] : "-"}] \
        [expr {[get_property $end is_port] ? [clock_name [get_property $path endpoint_clock]] : "-"}] \
        [format %.2f [get_property $path slack]]]
}

proc path_object {name} {
    if {[string first / $name] < 0} { return [get_ports $name] }
    return [get_pins $name]
}

set header [join {level mode corner check startpoint endpoint start_port_clock end_port_clock slack_ps} \t]

# this run's own worst paths, one an endpoint, that touch no tile pin
if {[info exists ::env(AGREE_LIST)]} {
    set channel [open $::env(AGREE_LIST) w]
    puts $channel $header
    foreach {check delay} {setup max hold min} {
        set kept 0
        foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
            if {[touches_tile $path]} continue
            puts $channel [join [concat [list $level $mode $corner] [path_fields $check $path]] \t]
            if {[incr kept] == $count} break
        }
        if {$kept < $count} { error "$check: $kept paths clear of the tiles, $count asked for" }
    }
    close $channel
}

# the other run's list again, start to end
if {[info exists ::env(AGREE_PATHS)]} {
    set source [open $::env(AGREE_PATHS)]
    set channel [open $::env(AGREE_TIMED) w]
    puts $channel $header
    gets $source
    while {[gets $source line] >= 0} {
        lassign [split $line \t] - - - check start end
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set path [lindex [find_timing_paths -path_delay $delay -from [path_object $start] -to [path_object $end] \
            -sort_by_slack] 0]
        if {$path eq ""} { error "$start to $end: no $check path here" }
        if {[touches_tile $path]} { error "$start to $end: the path here touches a tile" }
        puts $channel [join [concat [list $level $mode $corner] [path_fields $check $path]] \t]
    }
    close $source
    close $channel
}
