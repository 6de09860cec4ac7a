source [file dirname [info script]]/../flow/lib/stage.tcl
source [file dirname [info script]]/../flow/lib/kit.tcl

set step $::env(CROSSTALK_STEP)
set corner $::env(CROSSTALK_CORNER)
set out_dir $::env(FLOW_BUILD)

# one level's final layout, extracted with its couplings kept by net pair
if {$step eq "extract"} {
    set level $::env(CROSSTALK_LEVEL)
    set ::env(FLOW_CORNERS) $corner
    source [file dirname [info script]]/../flow/$level/setup.tcl
    read_db $::env(CROSSTALK_DB)
    if {![flow_hook coupling_extract]} { error "no hooks folder, so no extraction with couplings" }
    write_spef $out_dir/${level}_$corner.spef
    exit
}

# the chip flat, with the tile as a module under each of its instances
set_thread_count $::env(FLOW_THREADS)
read_kit $corner
read_verilog $::env(CROSSTALK_TILE_NETLIST)
read_verilog $::env(CROSSTALK_TOP_NETLIST)
link_design -hier ufd_top
if {![flow_hook timing_model]} { error "no hooks folder, so the timing model is not set" }

# The factor scales every coupling, which the timer then counts as ground:
# 2 for an aggressor that switches the other way, 0 for one that switches
# along. For the bound, late paths take 2 and early paths 0, so that a setup
# check's data and launch clock are slowed while its capture clock is not,
# and a hold check's the other way round.
set factor $::env(CROSSTALK_FACTOR)
set sides [expr {$factor eq "bound" ? {-max 2 -min 0} : [list {} $factor]}]
set tiles [get_cells -filter "is_hierarchical == 1" *]
if {![llength $tiles]} { error "no tile instance under ufd_top" }
foreach {side value} $sides {
    read_spef {*}$side -coupling_reduction_factor $value $::env(CROSSTALK_TOP_SPEF)
    foreach tile $tiles {
        read_spef {*}$side -coupling_reduction_factor $value -path [get_full_name $tile] $::env(CROSSTALK_TILE_SPEF)
    }
}
set factor [expr {$factor eq "bound" ? "2/0" : $factor}]

# Loaded drivers without parasitics would be timed as ideal wires.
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

set ::clock_tree_built 1
set unmatched {}
foreach sdc $::env(CROSSTALK_SDC) {
    tee -quiet -variable messages "read_sdc $sdc"
    foreach line [split $messages \n] {
        if {[string match {*not found*} $line]} { lappend unmatched "$sdc: $line" }
    }
}
set_propagated_clock [all_clocks]

# records the driver of a pin's net and of every buffer, inverter and, where
# asked, clock gate before it, under one class of victim
set victims [dict create]
set victim_pins [dict create]
proc trace_back {pin class {through_gates 0}} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} return
    foreach driver [sta::net_driver_pins $net] {
        set name [get_full_name $driver]
        if {[dict exists $::victims $name] && $class in [dict get $::victims $name]} continue
        dict lappend ::victims $name $class
        dict set ::victim_pins $name $driver
        if {[get_property $driver is_port]} continue
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            trace_back [get_pins -of_objects $cell -filter "direction == input"] $class $through_gates
        } elseif {$through_gates && [get_property $cell is_clock_gate]} {
            trace_back [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] $class $through_gates
        }
    }
}

# driver, its cell and the Liberty file the timer read it from; the ports
# are driven by the constraints' driving cell
proc write_victims {file} {
    set port_cell [lindex [get_lib_cells */$::env(CROSSTALK_PORT_DRIVER)] 0]
    if {$port_cell eq ""} { error "no Liberty cell $::env(CROSSTALK_PORT_DRIVER)" }
    set channel [open $file w]
    dict for {name classes} $::victims {
        set driver [dict get $::victim_pins $name]
        if {[get_property $driver is_port]} {
            set lib_cell $port_cell
        } else {
            set lib_cell [get_property [get_cells -of_objects $driver] liberty_cell]
        }
        # leaf input pins on the driver's own net segment, in fF
        set loads 0.0
        if {[get_property $driver is_port]} {
            set net [get_nets -quiet [get_full_name $driver]]
        } else {
            set net [get_nets -quiet -of_objects $driver]
        }
        if {$net ne ""} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
                set port [get_property $load liberty_port]
                if {$port ne ""} { set loads [expr {$loads + [get_property $port capacitance]}] }
            }
        }
        puts $channel [join [list $name [join $classes ,] [get_name $lib_cell] [get_property $lib_cell filename] \
            [format %.4f $loads]] \t]
    }
    close $channel
}

if {$step eq "victims"} {
    # clock trees, from every register, macro and clock-gate clock pin
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        trace_back $pin clock 1
    }
    set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]
    foreach pin [get_pins -of_objects $gates -filter "direction == input && is_clock == 1"] {
        trace_back $pin clock 1
    }

    # asynchronous resets and sets
    foreach pin [all_registers -async_pins] {
        trace_back $pin async
    }

    # clock-gate enables and test enables
    foreach pin [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"] {
        trace_back $pin gate_enable
    }

    # scan enables of the scan flip-flops
    set registers [get_cells -hierarchical -filter "is_sequential == 1 && is_clock_gate == 0" *]
    set scan_enables [get_pins -quiet -of_objects $registers -filter "lib_pin_name == SE"]
    if {![llength $scan_enables]} { error "no scan enable pin found" }
    foreach pin $scan_enables {
        trace_back $pin scan_enable
    }

    # isolation enables of the clamps
    set clamp_enables [get_pins -quiet -hierarchical $::env(CROSSTALK_ISOLATION_PINS)]
    if {![llength $clamp_enables]} { error "no clamp enable pin matches $::env(CROSSTALK_ISOLATION_PINS)" }
    foreach pin $clamp_enables {
        trace_back $pin isolation
    }
    write_victims $out_dir/victims.tsv

    # Every driver's fastest edge at this corner, with no pin held, so that
    # any net can be an aggressor. Tie cells have no edge.
    set channel [open $out_dir/slews.tsv w]
    set drivers [lmap port [all_inputs] { sta::get_port_pin $port }]
    set cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
    lappend drivers {*}[get_pins -of_objects $cells -filter "direction == output"]
    foreach pin $drivers {
        set slew [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
        puts $channel [format "%s\t%.3f\t%s" [get_full_name $pin] $slew [sta::pin_sim_logic_value $pin]]
    }
    close $channel
    puts "victims: [dict size $victims] drivers, [llength $unannotated] loaded drivers without parasitics"
    if {[llength $unannotated] || [llength $unmatched]} { error "unannotated drivers or unmatched constraints" }
    exit
}

# timing bound of one mode at one corner
set mode $::env(CROSSTALK_MODE)
set check $::env(CROSSTALK_CHECK)
set path_delay [dict get {setup max hold min} $check]
set wns [worst_slack -$path_delay]
set tns [total_negative_slack -$path_delay]
set failing [sta::endpoint_violation_count $path_delay]
set verdict [expr {$wns >= 0 && ![llength $unannotated] && ![llength $unmatched] ? "pass" : "FAIL"}]

set report $out_dir/${mode}_$corner.rpt
set channel [open $report w]
puts $channel "crosstalk bound of ufd_top, mode $mode, corner $corner, $check with couplings times $factor (late/early)"
puts $channel "constraints: $::env(CROSSTALK_SDC)"
puts $channel "constraints that match nothing: [llength $unmatched]"
foreach line $unmatched { puts $channel "  $line" }
puts $channel "loaded drivers without parasitics: [llength $unannotated]"
foreach name [lrange $unannotated 0 19] { puts $channel "  $name" }
puts $channel [format "\n%s: wns %.1f ps, tns %.1f ps, %d failing endpoints\n" $check $wns $tns $failing]

# failing endpoints by the units that hold the path's two ends
set unit_pairs [dict create]
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count [expr {max($failing, 1)}] -endpoint_path_count 1 \
        -slack_max 0] {
    set slack [get_property $path_end slack]
    if {$slack >= 0} continue
    set ends [lmap pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        set name [get_full_name $pin]
        expr {[get_property $pin is_port] ? "port" : [lindex [split $name /] 0]}
    }]
    set key [join $ends " to "]
    if {![dict exists $unit_pairs $key]} { dict set unit_pairs $key {0 0.0} }
    lassign [dict get $unit_pairs $key] count worst
    dict set unit_pairs $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts $channel "failing endpoints by the units of the start and end point:"
set rows [lmap {key figures} $unit_pairs { list {*}$figures $key }]
foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts $channel [format "  %6d  worst %8.1f ps  %s" {*}$row]
}
puts $channel ""
close $channel
report_checks -path_delay $path_delay -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 >> $report

set summary [format "%-11s %-6s %6s %-5s %10.1f %12.1f %9d %9d %11d  %s" $mode $corner x$factor $check \
    $wns $tns $failing [llength $unmatched] [llength $unannotated] $verdict]
puts $summary
set channel [open $out_dir/${mode}_$corner.summary w]
puts $channel $summary
close $channel

# Tile and SRAM pins that this mode's constants hold, for the glitch bound.
# A pin that is constant with no mode at all is tied, and the glitch step
# leaves it out.
if {[flow_setting CROSSTALK_HELD 0]} {
    set held_pins [get_pins -of_objects $tiles]
    foreach memory [get_cells -hierarchical -filter "is_memory == 1" *] {
        lappend held_pins {*}[get_pins -of_objects $memory -filter "direction == input"]
    }
    foreach pin $held_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [sta::net_driver_pins $net] {
            if {[sta::pin_sim_logic_value $driver] in {0 1}} {
                trace_back $pin held_$mode
                break
            }
        }
    }
    write_victims $out_dir/${mode}_held.tsv
}
