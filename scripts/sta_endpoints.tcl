source [file dirname [info script]]/../flow/lib/kit.tcl
source [file dirname [info script]]/../flow/lib/stage.tcl

set level $::env(ENDPOINTS_LEVEL)
set mode $::env(ENDPOINTS_MODE)
set corner $::env(ENDPOINTS_CORNER)
set out_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# design and parasitics
if {$level eq "flat"} {
    # hand-off netlists, tiles as modules
    set tile_views $::env(ENDPOINTS_TILE_VIEWS)
    set top_views $::env(ENDPOINTS_TOP_VIEWS)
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
} else {
    # one level from its database, the tile as a macro at the top
    set macro_views {}
    if {$level eq "ufd_top"} {
        set tile_views $::env(ENDPOINTS_TILE_VIEWS)
        set macro_views [dict create $tile_views/ufd_tile.lef [dict create $corner $tile_views/ufd_tile_$corner.lib]]
    }
    read_kit $corner $macro_views
    read_db $::env(ENDPOINTS_DB)

    # one extraction per level and corner
    set spef $out_dir/${level}_$corner.spef
    if {![file exists $spef]} {
        extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
        write_spef $spef.part
        file rename -force $spef.part $spef
    }
    read_spef $spef
}

if {![flow_hook timing_model]} { error "no hooks folder, so the timing model is not set" }

# mode constraints after the tree
set ::clock_tree_built 1
foreach sdc $::env(ENDPOINTS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# clock pin latency, late or early
proc clock_pin_latency {pin min_max} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${min_max}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::min {*}$values]
}

proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_cells -of_objects $pin]
    return [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] 0]
}

# pin shape centre in um
proc pin_location {pin} {
    set block [ord::get_db_block]
    if {[get_property $pin is_port]} {
        set term [$block findBTerm [get_full_name $pin]]
    } else {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} { return "" }
        set term [$inst findITerm [get_property $pin lib_pin_name]]
    }
    if {$term eq "NULL"} { return "" }
    set box [$term getBBox]
    set units [$block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc load_count {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    return $loads
}

proc is_macro {ref} {
    return [expr {$ref eq "ufd_tile" || [string match fakeram* $ref]}]
}

proc is_tile_pin {pin} {
    if {[get_property $pin is_port]} { return 0 }
    return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "ufd_tile"}]
}

proc is_buffer {ref} {
    return [regexp {^(BUF|INV|HB)} $ref]
}

proc cell_name {pin} {
    if {[get_property $pin is_port]} { return port }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# failing endpoints, worst first, each once
proc failing_endpoints {path_delay} {
    set endpoints {}
    set seen [dict create]
    foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack] {
        if {[get_property $end slack] >= 0} continue
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend endpoints $pin
    }
    return $endpoints
}

# the path objects give no path group or reconvergence credit, so both are
# read from the JSON form of the path report, whose figures are in seconds
proc group_and_credit {path_delay pins} {
    with_output_to_variable text [list report_checks -path_delay $path_delay -to $pins -group_path_count 1000000 \
        -endpoint_path_count 1 -format json]
    set found [dict create]
    set starts [lmap match [regexp -all -indices -inline {"type": "} $text] { lindex $match 0 }]
    lappend starts [string length $text]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set check [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
        if {![regexp {"path_group": "([^"]*)"} $check -> group] || ![regexp {"endpoint": "([^"]*)"} $check -> endpoint]
                || ![regexp {"slack": ([-+0-9.eE]+)} $check -> slack]} {
            error "path report entry without a path group, endpoint or slack"
        }
        set credit 0.0
        regexp {"crpr": ([-+0-9.eE]+)} $check -> credit
        if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 2]} {
            dict set found $endpoint [list $group [expr {$credit * 1e12}] $slack]
        }
    }
    return $found
}

# read a path object before any pin is asked for its arrival, because that
# query updates the timing and frees the path objects; a point that refuses
# its pin gives an empty record
proc path_record {end} {
    set points {}
    foreach point [get_property $end points] {
        if {[catch {get_property $point pin} pin]} { return "" }
        lappend points [list $pin [get_property $point arrival]]
    }
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    return [dict create slack [get_property $end slack] start [get_property $end startpoint] \
        end [get_property $end endpoint] points $points \
        launch_clock [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
        capture_clock [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
        type [expr {[$end is_path_delay] ? "max_delay" : [$end is_output_delay] ? "output" :
            [$end is_gated_clock] ? "gating" : [$end is_data_check] ? "data_check" : "register"}] \
        capture_delay [expr {[$end target_clk_delay] * 1e12}]]
}

proc format_optional {value} {
    if {$value eq ""} { return "" }
    return [format %.1f $value]
}

# in a long search the points of some paths refuse their pin (up to 74 in a
# flat run), so the endpoints are searched again in batches of 500, and such a
# path once more on its own
proc write_endpoints {path_delay file} {
    set columns {level mode corner check slack_ps startpoint endpoint path_group launch_clock capture_clock
        path_type arrival_ps required_ps launch_latency_ps capture_latency_ps skew_ps crpr_ps depth stages
        launch_ps cell_ps wire_ps macro_ps span_um stages_detail}
    set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
    set endpoints [failing_endpoints $path_delay]
    set channel [open $file w]
    puts $channel [join $columns \t]
    set count 0
    set batch 500
    for {set index 0} {$index < [llength $endpoints]} {incr index $batch} {
        set pins [lrange $endpoints $index [expr {$index + $batch - 1}]]
        set groups [group_and_credit $path_delay $pins]

        # worst path of each endpoint
        set records {}
        set refused {}
        set seen [dict create]
        foreach end [find_timing_paths -path_delay $path_delay -to $pins -group_path_count 1000000 -endpoint_path_count 1 \
                -sort_by_slack] {
            set end_name [get_full_name [get_property $end endpoint]]
            if {[get_property $end slack] >= 0 || [dict exists $seen $end_name]} continue
            dict set seen $end_name 1
            set record [path_record $end]
            if {$record eq ""} {
                lappend refused [get_property $end endpoint]
            } else {
                lappend records $record
            }
        }
        foreach pin $refused {
            incr ::searched_again
            set record [path_record [lindex [find_timing_paths -path_delay $path_delay -to $pin -endpoint_path_count 1 \
                -sort_by_slack] 0]]
            if {$record eq ""} { error "[get_full_name $pin]: the points of its path refuse their pins" }
            lappend records $record
        }

        foreach record $records {
            incr count
            set slack [dict get $record slack]
            set start_pin [dict get $record start]
            set end_pin [dict get $record end]
            set end_name [get_full_name $end_pin]
            set capture_clock [dict get $record capture_clock]
            set points [dict get $record points]

            # clock latency at both registers
            set launch_latency ""
            set clock_pin [register_clock_pin $start_pin]
            if {$clock_pin ne ""} { set launch_latency [clock_pin_latency $clock_pin $path_delay] }
            set capture_latency ""
            if {![get_property $end_pin is_port] && $capture_clock ne "-"} {
                set capture_latency [dict get $record capture_delay]
            }

            # the tile's Liberty arcs hold its own clock tree, so the latency at
            # its clock pin gives no skew
            set skew ""
            if {$launch_latency ne "" && $capture_latency ne "" && ![is_tile_pin $start_pin] && ![is_tile_pin $end_pin]} {
                set skew [expr {$capture_latency - $launch_latency}]
            }

            # path group and check figures
            if {![dict exists $groups $end_name]} { error "$end_name: not in the path report" }
            lassign [dict get $groups $end_name] group credit
            set end_arrival [lindex $points end 1]
            set required [expr {$path_delay eq "max" ? $end_arrival + $slack : $end_arrival - $slack}]

            # stages of the data path
            lassign [lindex $points 0] previous_pin previous_arrival
            set launch_delay 0.0
            if {$launch_latency ne ""} { set launch_delay [expr {$previous_arrival - $launch_latency}] }
            set cell_delay 0.0
            set wire_delay 0.0
            set macro_delay 0.0
            set depth 0
            set stages 0
            set start_cell [cell_name $previous_pin]
            if {[is_macro $start_cell]} { set macro_delay $launch_delay }
            set detail [list [format "%s|%s|%.1f|%d" [get_full_name $previous_pin] $start_cell $launch_delay \
                [load_count $previous_pin]]]
            foreach point [lrange $points 1 end] {
                lassign $point pin arrival
                set delay [expr {$arrival - $previous_arrival}]
                set same_cell [expr {![get_property $pin is_port] && ![get_property $previous_pin is_port]
                    && [get_cells -of_objects $pin] eq [get_cells -of_objects $previous_pin]}]
                if {$same_cell && [get_property $pin direction] eq "output"} {
                    set cell [cell_name $pin]
                    set cell_delay [expr {$cell_delay + $delay}]
                    incr stages
                    if {[is_macro $cell]} {
                        set macro_delay [expr {$macro_delay + $delay}]
                    } elseif {![is_buffer $cell]} {
                        incr depth
                    }
                    lappend detail [format "%s|%s|%.1f|%d" [get_full_name $pin] $cell $delay [load_count $pin]]
                } else {
                    set wire_delay [expr {$wire_delay + $delay}]
                }
                set previous_pin $pin
                set previous_arrival $arrival
            }
            set cell_delay [expr {$cell_delay + $launch_delay}]

            # span, on a layout only
            set span ""
            if {$::level ne "flat"} {
                set from [pin_location $start_pin]
                set to [pin_location $end_pin]
                if {$from ne "" && $to ne ""} {
                    set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
                }
            }

            set fields [list $::level $::mode $::corner $check [format %.1f $slack] [get_full_name $start_pin] \
                $end_name $group [dict get $record launch_clock] $capture_clock [dict get $record type] \
                [format %.1f $end_arrival] [format %.1f $required] \
                [format_optional $launch_latency] [format_optional $capture_latency] [format_optional $skew] \
                [format %.1f $credit] $depth $stages \
                [format %.1f $launch_delay] [format %.1f $cell_delay] [format %.1f $wire_delay] \
                [format %.1f $macro_delay] [format_optional $span] [join $detail {;}]]
            puts $channel [join $fields \t]
        }
    }
    close $channel
    if {$count != [llength $endpoints]} {
        error "$file: $count of [llength $endpoints] failing endpoints written"
    }
    return $count
}

# failing endpoints and figures
set prefix $out_dir/${level}_${mode}_$corner
set ::searched_again 0
set setup_count [write_endpoints max $prefix.setup.tsv]
set hold_count [write_endpoints min $prefix.hold.tsv]
set summary [format "%-8s %-11s %-3s setup_wns_ps %.1f setup_tns_ps %.1f setup_failing %d hold_wns_ps %.1f hold_tns_ps %.1f hold_failing %d paths_searched_again %d" \
    $level $mode $corner [worst_slack -max] [total_negative_slack -max] $setup_count \
    [worst_slack -min] [total_negative_slack -min] $hold_count $::searched_again]
puts $summary
set channel [open $prefix.summary w]
puts $channel $summary
close $channel

# worst paths of each group
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.hold.rpt
