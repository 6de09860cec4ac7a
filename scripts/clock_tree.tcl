set level $::env(CLOCK_LEVEL)
set ::env(FLOW_CORNERS) $::env(CLOCK_CORNER)
source flow/$level/setup.tcl
set corner $::env(CLOCK_CORNER)
set window_pct [flow_setting CLOCK_WINDOW_PCT 5.0]
set window_floor_ps [flow_setting CLOCK_WINDOW_FLOOR_PS 30.0]

set ::clock_tree_built 1
read_db [flow_setting CLOCK_DB $::build_dir/final.odb]
kit_wire_rc
read_sdc [flow_setting CLOCK_SDC $::sdc_file]
set_propagated_clock [all_clocks]
# a database before routing gets estimated wires
if {[flow_setting CLOCK_ESTIMATE 0]} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::build_dir/clock_tree_$corner.spef
    read_spef $::build_dir/clock_tree_$corner.spef
}

# latency of the clock's rising edge at a clock pin, in the kit's time unit
# (ps); a falling-edge register sees it on its pin's falling transition
proc pin_arrival {pin} {
    set arrivals {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} { lappend arrivals $arrival }
    }
    if {[llength $arrivals] == 0} { return {} }
    return [tcl::mathfunc::min {*}$arrivals]
}

# a hardened block's clock pin counts with the mean latency inside it, read
# from the block's own report of this corner
set block_latency [dict create]
foreach entry [flow_setting CLOCK_BLOCK_REPORTS {}] {
    lassign [split $entry =] master pattern
    set channel [open [format $pattern $corner]]
    set text [read $channel]
    close $channel
    if {![regexp {insertion_mean_ps ([0-9.]+)} $text -> latency]} {
        puts "FAIL no insertion figure in [format $pattern $corner]"
        exit 1
    }
    dict set block_latency $master $latency
}
proc sink_arrival {pin} {
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} { return {} }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $::block_latency $master]} {
        set arrival [expr {$arrival + [dict get $::block_latency $master]}]
    }
    return $arrival
}

set report [open [flow_setting CLOCK_REPORT $::build_dir/clock_tree_$corner.rpt] w]
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period_ps [get_property $clock period]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} continue

    # every register and macro clock pin of this clock
    set arrivals [dict create]
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} continue
        set arrival [sink_arrival $pin]
        if {$arrival ne ""} { dict set arrivals [get_full_name $pin] $arrival }
    }
    if {[dict size $arrivals] == 0} {
        puts $report "FAIL $name: no clock pin has an arrival"
        incr failures
        continue
    }
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "clock %s corner %s sinks %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
        $name $corner [llength $values] $low $mean $high [expr {$high - $low}]]

    # registers that launch to an output or capture from an input
    set port_pins {}
    foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} { lappend port_pins $start }
    }
    foreach end [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        lappend port_pins {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
    }
    set window [expr {max($window_pct / 100.0 * $period_ps, $window_floor_ps)}]
    set worst 0.0
    set worst_pin ""
    set checked 0
    foreach pin [lsort -unique [lmap pin $port_pins { get_full_name $pin }]] {
        if {![dict exists $arrivals $pin]} continue
        incr checked
        set offset [expr {[dict get $arrivals $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin
        }
    }
    set verdict [expr {abs($worst) <= $window ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts $report [format "%s %s port registers %d worst_offset_ps %+.1f at %s window_ps %.1f" \
        $verdict $name $checked $worst $worst_pin $window]
}
close $report
puts [exec cat [flow_setting CLOCK_REPORT $::build_dir/clock_tree_$corner.rpt]]
if {$failures > 0} {
    puts "clock tree: $failures failures"
    exit 1
}
