source [file dirname [info script]]/../flow/lib/kit.tcl
source [file dirname [info script]]/../flow/lib/stage.tcl

set out_dir $::env(FLOW_BUILD)
set tile_dir $::env(BUDGETS_TILE)
set budget $::env(BUDGETS_SHARE)
set_thread_count $::env(FLOW_THREADS)

# the top at the slow corner, each tile by its abstract
read_kit ss [dict create $tile_dir/ufd_tile.lef [dict create ss $tile_dir/ufd_tile_ss.lib]]
read_db $::env(BUDGETS_TOP_DB)
if {![flow_hook timing_model]} { error "no hooks folder, so the timing model is not set" }
extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
write_spef $out_dir/ufd_top_ss.spef
read_spef $out_dir/ufd_top_ss.spef

# func mode after the tree
set ::clock_tree_built 1
read_sdc $::env(BUDGETS_SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
set period [get_property $clock period]

# The tile's own mean clock insertion comes from the clock tree report of its
# final database at this corner, as check-clocks reads it.
set channel [open $::env(BUDGETS_TILE_CLOCK)]
set text [read $channel]
close $channel
if {![regexp {clock clk corner ss sinks [0-9]+ insertion_min_ps [-0-9.]+ insertion_mean_ps ([-0-9.]+)} $text -> insertion]} {
    error "no insertion figure of clk at ss in $::env(BUDGETS_TILE_CLOCK)"
}

# latest arrival of the clock's rising edge at a clock pin, as the clock tree
# report takes it
proc clock_pin_arrival {pin} {
    set arrivals {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { return "" }
    return [tcl::mathfunc::min {*}$arrivals]
}

proc location {inst_name {term_name ""}} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "$inst_name is not in the layout" }
    set box [$inst getBBox]
    if {$term_name ne ""} { set box [[$inst findITerm $term_name] getBBox] }
    set units [$block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc mean_location {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc register_name {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    return [get_full_name [get_cells -of_objects $pin]]
}

# tiles and their references
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ufd_tile" *] { get_full_name $cell }]]
if {![llength $tiles]} { error "no ufd_tile instance in the top" }
set reference [dict create]
foreach tile $tiles {
    set arrival [clock_pin_arrival [get_pins $tile/clk]]
    if {$arrival eq ""} { error "$tile/clk has no clock arrival" }
    dict set reference $tile [list $arrival [expr {$arrival + $insertion}]]
}

# Spine links as the spine wires them: tile k's east side to tile k + 2's
# west side, and tile 2t's south side to tile 2t + 1's north side. Every other
# side faces the mesh edge.
set links {}
set tile_count [llength $tiles]
for {set k 0} {$k < $tile_count - 2} {incr k} {
    lappend links [list "u_spine/g_east_west\[$k\].u_link" u_tile_$k e u_tile_[expr {$k + 2}] w]
}
for {set t 0} {$t < $tile_count / 2} {incr t} {
    lappend links [list "u_spine/g_north_south\[$t\].u_link" u_tile_[expr {2 * $t}] s u_tile_[expr {2 * $t + 1}] n]
}
set link_of_side [dict create]
foreach link $links {
    lassign $link name tile_a side_a tile_b side_b
    dict set link_of_side $tile_a,$side_a $name
    dict set link_of_side $tile_b,$side_b $name
}

# pin classes by port name, as the tile's constraints budget them
set classes {
    control_in {rst_n tile_id ctl_*}
    syndrome_in {syn_*}
    merge_in {mrg_i_* mrg_o_ready}
    correction_in {cor_ready}
    halo_in {halo_?_i_valid halo_?_i_data halo_?_i_stamp halo_?_o_ready}
    status_out {sts_*}
    merge_out {mrg_o_valid mrg_o_type mrg_o_data}
    correction_out {cor_valid cor_data cor_east cor_time cor_stamp}
    halo_out {halo_?_o_valid halo_?_o_data halo_?_o_stamp halo_?_i_ready}
    scan {scan_en test_mode scan_in scan_out}
}

# pins that func mode holds or ties
set held {
    scan_en {held at 0 in func mode}
    test_mode {held at 0 in func mode}
    scan_in {scan chain, timed in scan shift}
    scan_out {scan chain, timed in scan shift}
    tile_id {tied to the tile index}
}

# outputs that the top may leave unread, by port and link; they are judged
# wherever they have a path
set unread {
    cor_stamp - {not read in the top}
    halo_?_o_data mesh_edge {mesh edge, the responder takes no data}
}

proc pin_class {port} {
    set base [regsub {\[[0-9]+\]$} $port ""]
    foreach {class patterns} $::classes {
        foreach pattern $patterns {
            if {[string match $pattern $base]} { return [list $base $class] }
        }
    }
    error "tile port $port is in no class of the tile's budget"
}

proc tied_by {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set ref [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match TIE* $ref]} { return $ref }
    }
    return ""
}

proc unread_reason {base link} {
    foreach {pattern where reason} $::unread {
        if {[string match $pattern $base] && $link eq $where} { return $reason }
    }
    return ""
}

# worst clk path into an input pin, by its latest arrival:
# {arrival leg register} or empty
proc input_leg {pin} {
    set worst ""
    foreach end [find_timing_paths -from $::clock -to $pin -path_delay max -group_path_count 8 -endpoint_path_count 8] {
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set start [get_property $end startpoint]
        set launch 0.0
        if {![get_property $start is_port]} {
            set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] 0]
            set launch [clock_pin_arrival $clock_pin]
        }
        if {$worst eq "" || $arrival > [lindex $worst 0]} {
            set worst [list $arrival [expr {$arrival - $launch}] [register_name $start]]
        }
    }
    return $worst
}

# worst clk path out of an output pin, by period + reference - arrival at
# the pin - slack: {share leg register} or empty
proc output_leg {pin tile_reference} {
    set worst ""
    set name [get_full_name $pin]
    foreach end [find_timing_paths -through $pin -to $::clock -path_delay max -group_path_count 4 -endpoint_path_count 2] {
        set slack [get_property $end slack]
        set points [get_property $end points]
        set pin_arrival ""
        foreach point $points {
            if {[get_full_name [get_property $point pin]] eq $name} { set pin_arrival [get_property $point arrival] }
        }
        if {$pin_arrival eq ""} { error "$name is not on its own path" }
        set leg [expr {[get_property [lindex $points end] arrival] - $pin_arrival}]
        set share [expr {$::period + $tile_reference - $pin_arrival - $slack}]
        if {$worst eq "" || $share > [lindex $worst 0]} {
            set worst [list $share $leg [register_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# one row per data pin of every tile
set rows {}
foreach tile $tiles {
    set tile_reference [lindex [dict get $reference $tile] 1]
    set clock_pin [get_pins $tile/clk]
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} continue
        set direction [get_property $pin direction]
        lassign [pin_class $port] base class
        set link -
        if {[regexp {^halo_(.)_} $port -> side]} {
            set link mesh_edge
            if {[dict exists $link_of_side $tile,$side]} { set link [dict get $link_of_side $tile,$side] }
        }

        # held, tied and unread pins are listed with their reason
        set reason ""
        set tie [tied_by $pin]
        if {[dict exists $held $base]} {
            set reason [dict get $held $base]
        } elseif {$tie ne ""} {
            set reason "tied by $tie"
        } elseif {$direction eq "input" && ![llength [get_timing_edges -from $clock_pin -to $pin]]} {
            set reason "not read in the tile, no check in its view"
        }
        if {$reason ne ""} {
            lappend rows [list $tile $port $direction $class $link - - - $budget - $reason]
            continue
        }

        if {$direction eq "input"} {
            set worst [input_leg $pin]
            if {$worst ne ""} {
                lassign $worst arrival leg register
                set worst [list [expr {$arrival - $tile_reference}] $leg $register]
            }
        } else {
            set worst [output_leg $pin $tile_reference]
        }
        if {$worst eq ""} {
            set reason [unread_reason $base $link]
            if {$reason ne ""} {
                lappend rows [list $tile $port $direction $class $link - - - $budget - $reason]
            } else {
                lappend rows [list $tile $port $direction $class $link - - none $budget - "no path"]
            }
            continue
        }
        lassign $worst share leg register
        lappend rows [list $tile $port $direction $class $link $register [format %.1f $leg] [format %.1f $share] \
            $budget [format %.1f [expr {$budget - $share}]] -]
    }
}

set channel [open $out_dir/budgets.tsv w]
puts $channel [join {tile pin direction class link register leg_ps share_ps budget_ps margin_ps note} \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel

# worst row of each group of judged rows: {share row}
proc worst_of {key row} {
    upvar worst worst
    set share [lindex $row 7]
    if {![dict exists $worst $key] || $share > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $share $row]
    }
}

set worst [dict create]
set judged [dict create]
set over [dict create]
set skipped [dict create]
foreach row $rows {
    lassign $row tile port direction class link register leg share
    set key $class
    if {$link ne "-"} { set key "$class $link" }
    if {$share eq "-"} {
        dict incr skipped [lindex $row 10]
        continue
    }
    dict incr judged $key
    if {$share eq "none"} continue
    if {$share > $budget} { dict incr over $key }
    worst_of $key $row
    worst_of "$link $tile" $row
    worst_of $direction $row
}

set channel [open $out_dir/summary.txt w]
puts $channel [format "top's share of each tile port path at ss in func mode, budget %s ps, tile mean insertion %.1f ps" \
    $budget $insertion]
puts $channel ""
puts $channel [format "%-9s %13s %13s" tile clock_pin_ps reference_ps]
foreach tile $tiles {
    lassign [dict get $reference $tile] arrival tile_reference
    puts $channel [format "%-9s %13.1f %13.1f" $tile $arrival $tile_reference]
}

# worst pin of each class, halo pins by link
puts $channel ""
puts $channel [format "%-41s %5s %5s %9s %9s  %s" class pins over share_ps margin_ps "worst leg"]
set order {}
foreach class {halo_out halo_in} {
    foreach link [concat [lmap link $links { lindex $link 0 }] mesh_edge] { lappend order "$class $link" }
}
lappend order control_in syndrome_in merge_in correction_in status_out merge_out correction_out
foreach key $order {
    set count [expr {[dict exists $judged $key] ? [dict get $judged $key] : 0}]
    set count_over [expr {[dict exists $over $key] ? [dict get $over $key] : 0}]
    if {![dict exists $worst $key]} {
        puts $channel [format "%-41s %5d %5d %9s %9s" $key $count $count_over - -]
        continue
    }
    lassign [dict get $worst $key] share row
    lassign $row tile port direction class link register
    set ends [expr {$direction eq "input" ? "$register -> $tile/$port" : "$tile/$port -> $register"}]
    puts $channel [format "%-41s %5d %5d %9.1f %9.1f  %s" $key $count $count_over $share [expr {$budget - $share}] $ends]
}

puts $channel ""
puts $channel "skipped pins"
dict for {reason count} $skipped {
    puts $channel [format "%5d  %s" $count $reason]
}

# register stage of each link against the pin groups of its two tiles; the
# fraction is the stage's distance from side a over the sum of both
puts $channel ""
puts $channel [format "%-32s %-7s %-13s %-13s %-13s %7s %7s %8s %10s %10s" link sides stage_um pins_a_um pins_b_um \
    to_a_um to_b_um fraction worst_a_ps worst_b_ps]
set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
foreach link $links {
    lassign $link name tile_a side_a tile_b side_b
    set stage_registers [lmap register $registers { expr {[string first $name. $register] == 0 ? $register : [continue]} }]
    if {![llength $stage_registers]} { error "$name has no registers" }
    set stage [mean_location [lmap register $stage_registers { location $register }]]
    set groups {}
    set worsts {}
    foreach tile [list $tile_a $tile_b] side [list $side_a $side_b] {
        set ports [lmap pin [get_pins -of_objects [get_cells $tile]] { get_property $pin lib_pin_name }]
        lappend groups [mean_location [lmap port [lsearch -all -inline -glob $ports halo_${side}_*] { location $tile $port }]]
        lappend worsts [expr {[dict exists $worst "$name $tile"] ? [format %.1f [lindex [dict get $worst "$name $tile"] 0]] : "-"}]
    }
    set to_a [distance $stage [lindex $groups 0]]
    set to_b [distance $stage [lindex $groups 1]]
    set sides "[string range $tile_a 7 end]$side_a-[string range $tile_b 7 end]$side_b"
    puts $channel [format "%-32s %-7s %-13s %-13s %-13s %7.1f %7.1f %8.2f %10s %10s" $name $sides \
        [format "%.1f,%.1f" {*}$stage] [format "%.1f,%.1f" {*}[lindex $groups 0]] [format "%.1f,%.1f" {*}[lindex $groups 1]] \
        $to_a $to_b [expr {$to_a / ($to_a + $to_b)}] {*}$worsts]
}
close $channel

# full paths of the worst input and output pin
set text ""
foreach direction {input output} {
    if {![dict exists $worst $direction]} continue
    set row [lindex [dict get $worst $direction] 1]
    set pin [get_pins [lindex $row 0]/[lindex $row 1]]
    set through [expr {$direction eq "input" ? [list -from $clock -to $pin] : [list -through $pin -to $clock]}]
    with_output_to_variable report { report_checks {*}$through -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 }
    append text $report
}
set channel [open $out_dir/worst.rpt w]
puts $channel $text
close $channel
