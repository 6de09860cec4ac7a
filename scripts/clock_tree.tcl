set level $::env(CLOCK_LEVEL)
set ::env(FLOW_CORNERS) $::env(CLOCK_CORNER)
source flow/$level/setup.tcl
set corner $::env(CLOCK_CORNER)
set window_pct [flow_setting CLOCK_WINDOW_PCT 5.0]
set window_floor_ps [flow_setting CLOCK_WINDOW_FLOOR_PS 30.0]

set report_file [flow_setting CLOCK_REPORT $::build_dir/clock_tree_$corner.rpt]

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
    write_spef [file rootname $report_file].spef
    read_spef [file rootname $report_file].spef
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

set report [open $report_file w]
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

# cells from the clock root to a pin, root first, each as its name and
# master; a clock gate is followed through its clock input, any other cell
# through its input that carries a clock
set clock_chains [dict create]
set clock_breaks {}
proc clock_chain {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} { return {} }
    set key [get_full_name $net]
    if {[dict exists $::clock_chains $key]} { return [dict get $::clock_chains $key] }
    set chain {}
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set inputs [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        } else {
            set inputs [lmap input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[llength [get_property $input clocks]] == 0} continue
                set input
            }]
        }
        if {[llength $inputs] > 0} { set chain [clock_chain [lindex $inputs 0]] }
        lappend chain [list [get_full_name $cell] $master]
    } elseif {[llength [get_ports -of_objects $net]] == 0} {
        lappend ::clock_breaks $key
    }
    dict set ::clock_chains $key $chain
    return $chain
}

proc chain_gates {chain} {
    return [lmap link $chain { if {![string match ICG* [lindex $link 1]]} continue; lindex $link 0 }]
}

proc arrival_figures {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "arrival_min_ps %.1f arrival_mean_ps %.1f arrival_max_ps %.1f spread_ps %.1f" $low $mean $high \
        [expr {$high - $low}]]
}

proc range_text {values {pattern %d}} {
    if {[llength $values] == 0} { return none }
    set low [format $pattern [tcl::mathfunc::min {*}$values]]
    set high [format $pattern [tcl::mathfunc::max {*}$values]]
    return [expr {$low eq $high ? $low : "$low to $high"}]
}

# merge arbiter registers by the number of clock gates above them
set arbiter [flow_setting CLOCK_ARBITER ""]
if {$arbiter ne ""} {
    set depth_arrivals [dict create]
    set depth_buffers [dict create]
    set gate_registers [dict create]
    set unclocked 0
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        if {![string match $arbiter/* [get_full_name $pin]]} continue
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [pin_arrival $pin]
        if {$arrival eq ""} {
            incr unclocked
            continue
        }
        set chain [clock_chain $pin]
        set gates [chain_gates $chain]
        set depth [llength $gates]
        dict lappend depth_arrivals $depth $arrival
        dict lappend depth_buffers $depth [expr {[llength $chain] - $depth}]
        if {$depth > 0} { dict incr gate_registers [lindex $gates end] }
    }
    if {$unclocked > 0} {
        puts $report "FAIL arbiter $arbiter: $unclocked register clock pins without an arrival"
        incr failures
    }

    set all_arrivals {}
    foreach depth [lsort -integer [dict keys $depth_arrivals]] {
        set values [dict get $depth_arrivals $depth]
        lappend all_arrivals {*}$values
        puts $report [format "arbiter %s corner %s depth %d registers %d %s buffers %s" $arbiter $corner $depth \
            [llength $values] [arrival_figures $values] [range_text [dict get $depth_buffers $depth]]]
    }
    if {[llength $all_arrivals] == 0} {
        puts $report "FAIL arbiter $arbiter: no register clock pin found"
        incr failures
    } else {
        puts $report [format "arbiter %s corner %s all registers %d %s" $arbiter $corner [llength $all_arrivals] \
            [arrival_figures $all_arrivals]]
    }

    # clock gates, each with the registers and gates it drives directly
    set gate_report [open [file rootname $report_file]_gates.rpt w]
    set gate_children [dict create]
    set gate_rows {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set name [get_full_name $cell]
        if {![string match $arbiter/* $name]} continue
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set chain [clock_chain $clock_pin]
        set parents [chain_gates $chain]
        if {[llength $parents] > 0} { dict incr gate_children [lindex $parents end] }
        lappend gate_rows [list $name [expr {[llength $parents] + 1}] [expr {[llength $chain] - [llength $parents]}] \
            [pin_arrival $clock_pin] [pin_arrival [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]]
    }
    set level_rows [dict create]
    foreach row [lsort -index 0 -dictionary $gate_rows] {
        lassign $row name level buffers clock_arrival gated_arrival
        set registers [expr {[dict exists $gate_registers $name] ? [dict get $gate_registers $name] : 0}]
        set children [expr {[dict exists $gate_children $name] ? [dict get $gate_children $name] : 0}]
        puts $gate_report [format "gate %s level %d buffers_above %d registers %d gates %d clk_ps %s gclk_ps %s" $name $level \
            $buffers $registers $children [range_text $clock_arrival %.1f] [range_text $gated_arrival %.1f]]
        dict lappend level_rows $level [list $registers $buffers $clock_arrival $gated_arrival]
    }
    close $gate_report
    foreach level [lsort -integer [dict keys $level_rows]] {
        set rows [dict get $level_rows $level]
        set clock_arrivals [lmap row $rows { if {[lindex $row 2] eq ""} continue; lindex $row 2 }]
        set gated_arrivals [lmap row $rows { if {[lindex $row 3] eq ""} continue; lindex $row 3 }]
        puts $report [format "arbiter %s corner %s gates level %d count %d registers %d buffers_above %s clk_ps %s gclk_ps %s" \
            $arbiter $corner $level [llength $rows] [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 0 }]] \
            [range_text [lmap row $rows { lindex $row 1 }]] [range_text $clock_arrivals %.1f] [range_text $gated_arrivals %.1f]]
    }

    if {[llength $clock_breaks] > 0} {
        puts $report "FAIL arbiter $arbiter: [llength $clock_breaks] clock nets reached from its registers have no driver\
            and no port, first [lindex $clock_breaks 0]"
        incr failures
    }

    # the whole arbiter within the bound, where one is given
    set spread_bound [flow_setting CLOCK_ARBITER_SPREAD_PS ""]
    if {$spread_bound ne "" && [llength $all_arrivals] > 0} {
        set spread [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
        set verdict [expr {$spread <= $spread_bound ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts $report [format "%s arbiter %s registers %d spread_ps %.1f bound_ps %.1f" $verdict $arbiter \
            [llength $all_arrivals] $spread $spread_bound]
    }
}
close $report
puts [exec cat $report_file]
if {$failures > 0} {
    puts "clock tree: $failures failures"
    exit 1
}
