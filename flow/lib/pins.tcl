# the bits of each port in the given order, lowest index first
proc expand_ports {block names} {
    set bits {}
    foreach name $names {
        if {[$block findBTerm $name] ne "NULL"} { lappend bits $name; continue }
        set found {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
                lappend found [list $index [$bterm getName]]
            }
        }
        if {![llength $found]} { error "no port $name" }
        foreach entry [lsort -integer -index 0 $found] { lappend bits [lindex $entry 1] }
    }
    return $bits
}

# supply wires of a layer as {low high} along the given axis, in DBU
proc supply_spans {block layer_name axis} {
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                if {$axis eq "x"} {
                    lappend spans [list [$wire xMin] [$wire xMax]]
                } else {
                    lappend spans [list [$wire yMin] [$wire yMax]]
                }
            }
        }
    }
    return $spans
}

# Pins in the given order along one die edge, on every free track of the layer
# between low and high (DBU along the edge), evenly spread so that no two
# share a track or stand on neighbouring tracks. A pin reaches depth DBU into
# the die, or four widths.
proc place_edge_pins {block edge layer_name bits low high {depth 0}} {
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set spans [supply_spans $block $layer_name $axis]

    set free {}
    foreach track $tracks {
        if {$track - $width < $low || $track + $width > $high} continue
        set clear 1
        foreach span $spans {
            if {$track + $width + $spacing > [lindex $span 0] && $track - $width - $spacing < [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} { lappend free $track }
    }
    set count [llength $bits]
    if {[llength $free] < 2 * $count} {
        error "$edge edge: [llength $free] free tracks on $layer_name for $count pins"
    }

    set die [$block getDieArea]
    if {$depth == 0} { set depth [expr {4 * $width}] }
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {double([llength $free] - 1) / max(1, $count - 1)}]
    for {set index 0} {$index < $count} {incr index} {
        set track [lindex $free [expr {int(round($index * $step))}]]
        switch $edge {
            north { set location [list $track [expr {[$die yMax] - $depth / 2}]] }
            south { set location [list $track [expr {[$die yMin] + $depth / 2}]] }
            east  { set location [list [expr {[$die xMax] - $depth / 2}] $track] }
            west  { set location [list [expr {[$die xMin] + $depth / 2}] $track] }
        }
        set size [expr {$axis eq "x" ? [list $width $depth] : [list $depth $width]}]
        place_pin -pin_name [lindex $bits $index] -layer $layer_name \
            -location [lmap value $location { expr {double($value) / $dbu} }] \
            -pin_size [lmap value $size { expr {double($value) / $dbu} }] \
            -force_to_die_boundary
    }
}


# Layers beside the pins' own are blocked over the pins' reach, so that the
# block's wiring meets each pin from the core on the pin's layer and nothing
# of it lies over a pin in the abstract.
proc clear_over_pins {block edge depth layers} {
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set reach [expr {$depth + [[$tech findLayer [lindex $layers 0]] getSpacing]}]
    switch $edge {
        north { set strip [list [$die xMin] [expr {[$die yMax] - $reach}] [$die xMax] [$die yMax]] }
        south { set strip [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $reach}]] }
    }
    foreach layer $layers { odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip }
}
