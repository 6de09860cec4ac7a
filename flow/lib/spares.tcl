# Spare cells for metal-only fixes, placed after the first legalization into
# the free sites nearest each group's site. Each group holds the mix below;
# gate inputs are tied to the group's own tie cells and gate outputs stay
# open. The flip-flops are scan flip-flops of the chains' kind, clocked from
# the root net of their domain and spliced into its chain.

set ::spare_mix {
    dff SDFHx1_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
    xnor2 XNOR2x1_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 2
    inv INVx2_ASAP7_75t_L 2
    buf BUFx4_ASAP7_75t_L 1
    delay BUFx2_ASAP7_75t_R 2
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}

proc spare_group_size {} {
    set size 0
    foreach {kind master count} $::spare_mix { incr size $count }
    return $size
}

# standard cells of the netlist, buffers, ties and physical cells aside
proc logic_cell_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(BUF|TIE|FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        incr count
    }
    return $count
}

# registers whose names match any include pattern and no exclude pattern
proc control_registers {block includes excludes} {
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set hit 0
        foreach pattern $includes {
            if {[string match $pattern $name]} { set hit 1; break }
        }
        foreach pattern $excludes {
            if {[string match $pattern $name]} { set hit 0; break }
        }
        if {$hit} { lappend registers $inst }
    }
    return $registers
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Farthest-point choice of sites among the registers: the first is the
# register nearest their centroid, and each next one is the register farthest
# from every site chosen so far, until there are at least count sites and no
# register lies farther than reach (DBU) from one. The largest distance to a
# site falls with each group, which is what the reach of the spares asks for.
proc farthest_sites {registers count reach} {
    set points [lmap inst $registers { inst_centre $inst }]
    set n [llength $points]
    if {$n == 0 || $count == 0} { return {} }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centroid [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    set best 0
    set best_distance Inf
    for {set i 0} {$i < $n} {incr i} {
        set distance [point_distance [lindex $points $i] $centroid]
        if {$distance < $best_distance} { set best $i; set best_distance $distance }
    }
    set sites [list [lindex $points $best]]
    set nearest [lmap point $points { point_distance $point [lindex $sites 0] }]
    while {1} {
        set far 0
        set far_distance -1
        for {set i 0} {$i < $n} {incr i} {
            if {[lindex $nearest $i] > $far_distance} { set far $i; set far_distance [lindex $nearest $i] }
        }
        if {[llength $sites] >= $count && $far_distance <= $reach} break
        set site [lindex $points $far]
        lappend sites $site
        for {set i 0} {$i < $n} {incr i} {
            set distance [point_distance [lindex $points $i] $site]
            if {$distance < [lindex $nearest $i]} { lset nearest $i $distance }
        }
    }
    return $sites
}

proc point_distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Free stretches of each row, in DBU: the row segments less the placed cells
# and placement blockages, starting on the site grid. Keyed by the row's y,
# each a list of x ranges with the row's orientation.
proc free_row_spans {block row_height site_width} {
    set rows [$block getRows]
    set bottom [[lindex $rows 0] getBBox]
    set base_y [$bottom yMin]
    foreach row $rows { set base_y [expr {min($base_y, [[$row getBBox] yMin])}] }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
    set cuts [dict create]
    foreach box $boxes {
        set first [expr {max(0, ([$box yMin] - $base_y) / $row_height)}]
        set last [expr {([$box yMax] - $base_y - 1) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend cuts [expr {$base_y + $index * $row_height}] [list [$box xMin] [$box xMax]]
        }
    }
    set spans [dict create]
    foreach row $rows {
        set box [$row getBBox]
        set y [$box yMin]
        set origin [$box xMin]
        set x $origin
        set row_cuts [expr {[dict exists $cuts $y] ? [dict get $cuts $y] : {}}]
        foreach cut [lsort -integer -index 0 $row_cuts] {
            lassign $cut from to
            if {$to <= $origin || $from >= [$box xMax]} continue
            if {$from > $x} { dict lappend spans $y [list $x $from [$row getOrient]] }
            set x [expr {max($x, $origin + (($to - $origin + $site_width - 1) / $site_width) * $site_width)}]
        }
        if {$x < [$box xMax]} { dict lappend spans $y [list $x [$box xMax] [$row getOrient]] }
    }
    return $spans
}

# takes x range from to out of row y's free spans
proc take_span {spans_name y from to} {
    upvar $spans_name spans
    set kept {}
    foreach span [dict get $spans $y] {
        lassign $span start end orient
        if {$end <= $from || $start >= $to} { lappend kept $span; continue }
        if {$start < $from} { lappend kept [list $start $from $orient] }
        if {$end > $to} { lappend kept [list $to $end $orient] }
    }
    dict set spans $y $kept
}

# the free place nearest the point for a cell of the width, searched over
# the rows within reach (DBU) of the point: row y, x, orientation
proc free_place_near {spans point width row_height site_width reach} {
    lassign $point x0 y0
    set best {}
    set best_distance Inf
    dict for {y row_spans} $spans {
        set dy [expr {abs($y + $row_height / 2 - $y0)}]
        if {$dy > $reach || $dy >= $best_distance} continue
        foreach span $row_spans {
            lassign $span from to orient
            if {$to - $from < $width} continue
            set offset [expr {max(0, min($x0 - $width / 2 - $from, $to - $width - $from))}]
            set start [expr {$from + ($offset / $site_width) * $site_width}]
            set distance [expr {hypot($start + $width / 2 - $x0, $dy)}]
            if {$distance < $best_distance} { set best [list $y $start $orient]; set best_distance $distance }
        }
    }
    return $best
}

# The flip-flop joins the shortest chain of its clock, after that chain's
# nearest flip-flop that no clock gate drives (or any of its flip-flops where
# none is ungated), so that the chains stay within one of each other and the
# new link stays short and on the free branch.
proc splice_into_chain {block inst clock_net chains_name} {
    upvar $chains_name chains
    set shortest 0
    for {set index 1} {$index < [llength $chains]} {incr index} {
        if {[lindex $chains $index 0] < [lindex $chains $shortest 0]} { set shortest $index }
    }
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance Inf
    foreach other [lindex $chains $shortest 1] {
        lassign [inst_centre $other] ox oy
        set distance [expr {hypot($ox - $x, $oy - $y)}]
        if {$distance < $best_distance} { set best $other; set best_distance $distance }
    }
    if {$best eq ""} { error "[$inst getName]: no chained flip-flop on [$clock_net getName]" }
    lset chains $shortest 0 [expr {[lindex $chains $shortest 0] + 1}]

    # QN is also the flip-flop's functional output, so only the next stage's
    # shift input moves to the spare's output
    set link [[$best findITerm QN] getNet]
    set out [odb::dbNet_create $block [$inst getName]_scan_out]
    foreach iterm [next_shift_inputs $link] {
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm SI] connect $link
    [$inst findITerm QN] connect $out
}

proc next_shift_inputs {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { lappend inputs $iterm }
    }
    return $inputs
}

# The chains that start at the scan inputs, each as its length and the
# flip-flops after which a stage can be spliced in: those whose output feeds
# the next shift input directly, the ungated ones where there are any.
proc chain_candidates {block scan_ins} {
    set chains {}
    foreach scan_in $scan_ins {
        set net [port_net $block $scan_in]
        set length 0
        set chained {}
        set ungated {}
        while {1} {
            set next [lindex [next_on_link $net] 0]
            if {$next eq ""} break
            incr length
            set net [[$next findITerm QN] getNet]
            if {[llength [next_shift_inputs $net]] != 1} continue
            lappend chained $next
            if {[clock_gate_of $next] eq ""} { lappend ungated $next }
        }
        lappend chains [list $length [expr {[llength $ungated] ? $ungated : $chained}]]
    }
    return $chains
}

# One group at a site: each cell, flip-flops first, in the free place nearest
# the site, placed FIRM so that later legalization leaves the group whole.
proc create_spare_group {block index site clock_net enable_net chains_name row_height site_width spans_name} {
    upvar $spans_name spans
    upvar $chains_name chains
    set db [ord::get_db]
    set prefix [format "spare_%02d" $index]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set members {}
    set tied 0
    foreach {kind master_name count} $::spare_mix {
        set master [$db findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set name [expr {$count > 1 ? "${prefix}_${kind}_$k" : "${prefix}_$kind"}]
            set place [free_place_near $spans $site [$master getWidth] $row_height $site_width [expr {40 * $row_height}]]
            if {$place eq ""} { error "$name: no free place within 40 rows of its site" }
            lassign $place row_y x orient
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            take_span spans $row_y $x [expr {$x + [$master getWidth]}]
            lappend members $inst
            switch $kind {
                tiehi { [$inst findITerm H] connect $high }
                tielo { [$inst findITerm L] connect $low }
                dff {
                    [$inst findITerm D] connect $low
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SE] connect $enable_net
                    splice_into_chain $block $inst $clock_net chains
                }
                default {
                    # inputs alternate between the two ties, so each tie
                    # carries about half of the group's inputs
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                        [$inst findITerm [$mterm getName]] connect [expr {$tied % 2 ? $high : $low}]
                        incr tied
                    }
                }
            }
            if {$kind ne "dff"} { $inst setDoNotTouch 1 }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    return $members
}

# Spare groups for the registers of each clock domain: domains is a list of
# clock port and registers, scan_ins a dictionary of each clock's chain inputs. The groups are shared out by register count, at
# least two a domain, and a domain gets more where a register would otherwise
# lie farther than reach microns from a site. Writes one line a group: name,
# clock, site in microns, cells.
proc place_spare_groups {block groups domains scan_ins enable_port reach file} {
    set dbu [$block getDbUnitsPerMicron]
    set total 0
    foreach {clock registers} $domains { incr total [llength $registers] }
    set shares {}
    foreach {clock registers} $domains {
        lappend shares [expr {max(2, int(round(double($groups) * [llength $registers] / $total)))}]
    }

    set enable_net [port_net $block $enable_port]
    set row_site [[lindex [$block getRows] 0] getSite]
    set row_height [$row_site getHeight]
    set site_width [$row_site getWidth]
    set spans [free_row_spans $block $row_height $site_width]
    set channel [open $file w]
    set index 0
    foreach {clock registers} $domains share $shares {
        if {![llength $registers]} continue
        set clock_net [port_net $block $clock]
        set chains [chain_candidates $block [dict get $scan_ins $clock]]
        foreach site [farthest_sites $registers $share [expr {$reach * $dbu}]] {
            set members [create_spare_group $block $index $site $clock_net $enable_net chains \
                $row_height $site_width spans]
            puts $channel [format "spare_%02d %s %.3f %.3f %d" $index $clock \
                [expr {double([lindex $site 0]) / $dbu}] [expr {double([lindex $site 1]) / $dbu}] [llength $members]]
            incr index
        }
    }
    close $channel
    return $index
}
