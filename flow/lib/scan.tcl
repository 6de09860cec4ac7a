# Scan by odb, since the placer has no scan commands. Flip-flops are swapped
# for their SDFH twins after the floorplan and stitched by location after
# global placement. SDFH has only QN, so every stage inverts the shift data.

proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} $master_name -> size flavor]} { return "" }
    return SDFHx${size}_ASAP7_75t_$flavor
}

proc port_net {block name} {
    return [[$block findBTerm $name] getNet]
}

# each plain flip-flop becomes its scan twin under the same name, shifting while scan_en is high
proc swap_scan_flops {block scan_enable} {
    set db [ord::get_db]
    set enable_net [port_net $block $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin_name [scan_twin [[$inst getMaster] getName]]
        if {$twin_name eq ""} continue
        set twin [$db findMaster $twin_name]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# clock gates that synthesis tied off in test open while scan_en is high
proc open_clock_gates {block scan_enable} {
    set enable_net [port_net $block $scan_enable]
    set opened 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set tie [$test_enable getNet]
        if {$tie eq $enable_net} continue
        $test_enable disconnect
        $test_enable connect $enable_net
        if {$tie ne "NULL"} { remove_tie_if_idle $tie }
        incr opened
    }
    return $opened
}

proc remove_tie_if_idle {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    foreach driver $drivers { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $net
}

# the clock port that a register's clock pin comes from, through buffers and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set iterm $candidate; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

proc scan_flops {block root} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_root [$inst findITerm CLK]] eq $root} { lappend flops $inst }
    }
    return $flops
}

# Serpentine order over bands of rows, west to east in one band and back in
# the next, so that each link of the chain is short.
proc serpentine {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# the clock gate that drives a register's clock pin, or "" for an ungated one
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Registers behind one clock gate stay together, in serpentine order, and the
# groups follow one another in the order of their first register. Each branch
# of the tree then has its own stretch of chain, so that a shift link crosses
# between branches, whose latencies differ most, once for each gate.
proc group_by_clock_gate {flops} {
    set groups [dict create]
    foreach inst $flops { dict lappend groups [clock_gate_of $inst] $inst }
    set ordered {}
    dict for {gate members} $groups { lappend ordered {*}$members }
    return $ordered
}

# Chains of one clock domain: the flops are cut into vertical stripes of equal
# count, one a chain, and each stripe is linked in serpentine order, with the
# registers of each clock gate together where by_gate is set.
# The chain never ends on an instance that avoid_end matches.
proc stitch_domain {block root scan_ins scan_outs band_height {avoid_end {}} {by_gate 0}} {
    set flops [scan_flops $block $root]
    set count [llength $flops]
    set chains [llength $scan_ins]
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
    }
    set by_x {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lappend by_x [lindex $entry 2] }
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [serpentine [lrange $by_x $first $last] $band_height]
        if {$by_gate} { set members [group_by_clock_gate $members] }
        while {[llength $avoid_end] && [string match $avoid_end [[lindex $members end] getName]]} {
            set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        }
        link_chain $block [lindex $scan_ins $chain] [lindex $scan_outs $chain] $members
        lappend lengths [llength $members]
    }
    return $lengths
}

proc link_chain {block scan_in scan_out members} {
    set previous [port_net $block $scan_in]
    foreach inst $members {
        set shift_in [$inst findITerm SI]
        if {[$shift_in getNet] ne "NULL"} { $shift_in disconnect }
        $shift_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_out]
            [$inst findITerm QN] connect $previous
        }
    }

    # The last stage drives the scan output in place of the RTL's tie, or
    # the output's hold gate where the output is already held.
    set hold_gate [$block findInst [string map {[ _ ] {}} $scan_out]_hold]
    if {$hold_gate ne "NULL"} {
        set end_pin [$hold_gate findITerm A]
        set out_net [$end_pin getNet]
    } else {
        set end_pin [$block findBTerm $scan_out]
        set out_net [port_net $block $scan_out]
    }
    $end_pin disconnect
    $end_pin connect $previous

    # The old driver goes once nothing else reads its net. The placer can
    # merge the RTL's tie of a held output with the tie of other constant
    # pins, such as the tiles' indices, which must keep it.
    set readers [lmap iterm [$out_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $readers] == 0 && [llength [$out_net getBTerms]] == 0} {
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $out_net
    }
}

# chains as lists of instance names, from scan input to scan output, for the
# check and the shift simulation; buffers that repair put on a link and the
# scan outputs' hold gates are passed over
proc write_chains {block file ports} {
    set channel [open $file w]
    foreach {scan_in scan_out} $ports {
        set root ""
        set net [port_net $block $scan_in]
        set members {}
        while {1} {
            lassign [next_on_link $net] next end
            if {$next eq ""} break
            lappend members [$next getName]
            if {$root eq ""} { set root [clock_root [$next findITerm CLK]] }
            set net [[$next findITerm QN] getNet]
        }
        puts $channel "$scan_in $scan_out $root [llength $members] $end [join $members { }]"
    }
    close $channel
}

# The next stage that a link reaches through buffers, inverters and hold
# gates: the flip-flop whose shift input it feeds, or else the scan output
# port. Setup repair can put a pair of inverters on a link that shares its
# net with logic.
proc next_on_link {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set beyond {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list [$iterm getInst] ""]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list "" [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master] || [string match INV* $master] || [string match scan_out*_hold [$inst getName]]} {
                    lappend beyond [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $beyond
    }
    return {"" ""}
}

# Each scan output passes an AND gate with scan_en, so that it rests at zero
# outside shift and no functional path reaches the test pins. The port keeps
# its net; what drove it moves to a net of its own before the gate.
proc hold_scan_outputs {block ports scan_enable} {
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set enable_net [port_net $block $scan_enable]
    foreach name $ports {
        set port_side [port_net $block $name]
        set base [string map {[ _ ] {}} $name]

        # A tie that the RTL's constant output shares with other pins, such
        # as the tiles' indices, stays with them, and the port gets a tie of
        # its own, which stitching later replaces.
        set loads [lmap iterm [$port_side getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} {
            set tie ""
            foreach iterm [$port_side getITerms] {
                if {[$iterm isOutputSignal]} { set tie $iterm }
            }
            if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
                error "$name shares its net with other pins and is not driven by a tie"
            }
            set own_tie [odb::dbInst_create $block [[$tie getInst] getMaster] ${base}_tie]
            set port_side [odb::dbNet_create $block ${base}_tied]
            [$block findBTerm $name] disconnect
            [$block findBTerm $name] connect $port_side
            [$own_tie findITerm [[$tie getMTerm] getName]] connect $port_side
            set pin [lindex [[$block findBTerm $name] getBPins] 0]
            $own_tie setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
            $own_tie setPlacementStatus PLACED
        }
        set chain_side [odb::dbNet_create $block ${base}_chain]
        foreach iterm [$port_side getITerms] {
            $iterm disconnect
            $iterm connect $chain_side
        }
        set gate [odb::dbInst_create $block $gate_master ${base}_hold]
        set held [odb::dbNet_create $block ${base}_held]
        [$gate findITerm A] connect $chain_side
        [$gate findITerm B] connect $enable_net
        [$gate findITerm Y] connect $held

        # the port buffer, which buffer_ports leaves out on a net that
        # case analysis holds at 0
        set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer]
        [$buffer findITerm A] connect $held
        [$buffer findITerm Y] connect $port_side

        # both start at the pin, and legalization moves them into the rows
        set pin [lindex [[$block findBTerm $name] getBPins] 0]
        set box [$pin getBBox]
        foreach inst [list $gate $buffer] {
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus PLACED
        }
    }
}
