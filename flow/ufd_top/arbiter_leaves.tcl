# The tree balances the whole clock, and left a few of the arbiter's leaves
# 12 ps early (free registers beside the gated ones) or 18 ps late (a buffer
# behind a second clock gate), which spread its 4,420 registers over 33 ps.
# Each leaf driver whose registers' mean arrival lies more than the tolerance
# from the arbiter's median is sized, among the tree's buffers or the clock
# gate's sizes, to the one nearest to it whose slew at the registers stays
# within 50 ps, and where that is not enough, so is the cell that feeds the
# driver alone.
proc rise_arrival {pin} { return [get_property $pin arrival_max_rise] }

proc leaf_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [rise_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

proc leaf_slew {pins} {
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max_rise])}] }
    return $worst
}

# the arbiter's register clock pins by the cell that drives them
proc arbiter_leaves {} {
    set leaves {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        if {![string match u_merge/* [get_full_name $pin]]} continue
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        dict lappend leaves [get_full_name $driver] $pin
    }
    if {![dict size $leaves]} { error "no clock pin of the arbiter's registers" }
    return $leaves
}

proc report_arbiter_spread {label} {
    set arrivals [lmap pin [concat {*}[dict values [arbiter_leaves]]] { rise_arrival $pin }]
    puts [format "arbiter spread %s: %d registers, %.1f to %.1f ps, %.1f ps" $label [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

proc even_arbiter_leaves {tolerance} {
    set leaves [arbiter_leaves]
    set arrivals [lmap pin [concat {*}[dict values $leaves]] { rise_arrival $pin }]
    set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set sizes {
        BUF {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
        ICG {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
    }
    set resized {}
    for {set round 0} {$round < 3} {incr round} {
        dict for {name pins} $leaves {
            if {abs([leaf_mean $pins] - $target) <= $tolerance} continue
            # the leaf's driver, then the gate or buffer that feeds it alone
            set cell [get_cells $name]
            for {set level 0} {$level < 2} {incr level} {
                set kind [string range [get_property $cell ref_name] 0 2]
                if {![dict exists $sizes $kind]} break
                set original [get_property $cell ref_name]
                set best $original
                set best_error [expr {abs([leaf_mean $pins] - $target)}]
                foreach master [dict get $sizes $kind] {
                    replace_cell $cell $master
                    set error [expr {abs([leaf_mean $pins] - $target)}]
                    if {$error < $best_error && [leaf_slew $pins] <= 50.0} {
                        set best $master
                        set best_error $error
                    }
                }
                replace_cell $cell $best
                set cell_name [get_full_name $cell]
                if {$best ne $original} { dict set resized $cell_name $best }
                if {$best_error <= $tolerance} break
                set input [get_pins -of_objects $cell -filter "lib_pin_name == A || lib_pin_name == CLK"]
                if {[llength $input] != 1} break
                set feed [get_nets -of_objects $input]
                if {[llength [get_pins -of_objects $feed -filter "direction == input"]] != 1} break
                set cell [get_cells -of_objects [get_pins -of_objects $feed -filter "direction == output"]]
                if {![llength $cell]} break
            }
        }
    }
    set arrivals [lmap pin [concat {*}[dict values $leaves]] { rise_arrival $pin }]
    puts [format "arbiter leaves: %d resized, registers %.1f to %.1f ps about a median of %.1f ps" [dict size $resized] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
    return $resized
}

# A leaf that stays late after sizing, while the buffer's own input arrives
# nearer the arbiter's median than the leaf's registers do, stands one buffer
# deeper than the other leaves, and no size takes that buffer's delay back.
# Its sinks move onto the buffer's input net and the buffer goes. The tree of
# release 1.7 put five of the arbiter's free-running registers behind such a
# leaf, 25 ps late.
proc lift_arbiter_leaves {tolerance} {
    set block [ord::get_db_block]
    set leaves [arbiter_leaves]
    set arrivals [lmap pin [concat {*}[dict values $leaves]] { rise_arrival $pin }]
    set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set lifted {}
    dict for {name pins} $leaves {
        if {[leaf_mean $pins] - $target <= $tolerance} continue
        set cell [get_cells $name]
        if {[string range [get_property $cell ref_name] 0 2] ne "BUF"} continue
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {abs([rise_arrival $input] - $target) >= [leaf_mean $pins] - $target - $tolerance} continue
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        lappend lifted $name
    }
    puts [format "arbiter leaves: %d lifted onto their input nets%s" [llength $lifted] \
        [expr {[llength $lifted] ? " ([join $lifted {, }])" : ""}]]
    return $lifted
}

# The cell that a leaf's clock comes from: the first cell above it that is not
# a buffer (a clock gate), or the clock port.
proc clock_source {cell} {
    while {1} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -of_objects [lindex $input 0]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} { return port }
        set cell [get_cells -of_objects $driver]
        if {[string range [get_property $cell ref_name] 0 2] ne "BUF"} { return [get_full_name $cell] }
    }
}

# A register that sizing leaves more than the tolerance off the median, on a
# leaf that holds at most two of the arbiter's registers, joins the nearest
# leaf of the arbiter from the same clock source whose registers keep within
# half the tolerance, one register a leaf. Release 1.7's trial route left one
# 21 ps early on a leaf that a link queue of the spine shares, sized for the
# queue's far registers. Leaves of the arbiter's own are sized instead: in
# release 1.8's first layout this step moved 176 registers of such leaves,
# and their new leaves spread the arbiter over 89 ps. Only buffer leaves take
# part, since a clock gate as the leaf, or as the source, is part of the
# register's function. Returns the registers and their new nets.
proc buffer_leaf {name} {
    return [expr {[string range [get_property [get_cells $name] ref_name] 0 2] eq "BUF"}]
}

proc move_arbiter_outliers {tolerance} {
    set block [ord::get_db_block]
    set leaves [arbiter_leaves]
    set arrivals [lmap pin [concat {*}[dict values $leaves]] { rise_arrival $pin }]
    set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set good {}
    dict for {name pins} $leaves {
        if {[buffer_leaf $name] && abs([leaf_mean $pins] - $target) <= $tolerance / 2.0} {
            lappend good $name [clock_source [get_cells $name]]
        }
    }
    set moves {}
    set taken {}
    dict for {name pins} $leaves {
        if {![buffer_leaf $name] || [llength $pins] > 2} continue
        foreach pin $pins {
            if {abs([rise_arrival $pin] - $target) <= $tolerance} continue
            set source [clock_source [get_cells $name]]
            set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            lassign [$register getLocation] x y
            set best ""
            set best_distance 1e30
            foreach {leaf leaf_source} $good {
                if {$leaf_source ne $source || $leaf eq $name || $leaf in $taken} continue
                lassign [[$block findInst $leaf] getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            lappend taken $best
            set net [[[$block findInst $best] findITerm Y] getNet]
            dict set moves [$register getName] [$net getName]
        }
    }
    apply_arbiter_moves $moves
    puts [format "arbiter leaves: %d registers moved to another leaf%s" [dict size $moves] \
        [expr {[dict size $moves] ? " ([join [dict keys $moves] {, }])" : ""}]]
    return $moves
}

proc apply_arbiter_moves {moves} {
    set block [ord::get_db_block]
    dict for {register net} $moves {
        set iterm [[$block findInst $register] findITerm CLK]
        $iterm disconnect
        $iterm connect [$block findNet $net]
    }
}

# The resized drivers of a routed design take legal places, with every other
# cell held, and their nets are routed again.
proc route_resized {names {moves {}}} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    apply_arbiter_moves $moves
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
}
