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

# The resized drivers of a routed design take legal places, with every other
# cell held, and their nets are routed again.
proc route_resized {names} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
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
