# the parts of a rectangle {x0 y0 x1 y1} outside a box
proc rect_minus {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} { return [list $rect] }
    set parts {}
    if {$by0 > $y0} { lappend parts [list $x0 $y0 $x1 $by0] }
    if {$by1 < $y1} { lappend parts [list $x0 $by1 $x1 $y1] }
    set middle_low [expr {max($y0, $by0)}]
    set middle_high [expr {min($y1, $by1)}]
    if {$bx0 > $x0} { lappend parts [list $x0 $middle_low $bx0 $middle_high] }
    if {$bx1 < $x1} { lappend parts [list $bx1 $middle_low $x1 $middle_high] }
    return $parts
}

# The abstract merges the wires that meet the pins into obstructions that
# cover the pins as well, and the level above then finds no way onto them.
# Over the reach of the pins on one edge, the obstructions of the layers
# beside the pins' own are cut away, since the block keeps its wiring off
# them there, and each pin on its own layer gets a keep-out of one spacing
# beside it, where no other net of the block can stand. A wire of the level
# above stays on the pin, so the abstract still covers every shape of the
# block that it could meet.
proc clear_pins_in_abstract {block lef_file layer_name side_layers} {
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set spacing [expr {double([$layer getSpacing]) / $dbu}]
    set die [$block getDieArea]
    set top [expr {double([$die yMax]) / $dbu}]
    set keepouts {}
    set reach $top
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                set bottom [expr {double([$box yMin]) / $dbu}]
                set reach [expr {min($reach, $bottom - $spacing)}]
                lappend keepouts [list [expr {double([$box xMin]) / $dbu - $spacing}] $bottom \
                    [expr {double([$box xMax]) / $dbu + $spacing}] $top]
            }
        }
    }
    set strip [list [expr {double([$die xMin]) / $dbu}] $reach [expr {double([$die xMax]) / $dbu}] $top]
    set channel [open $lef_file]
    set lines [split [read $channel] \n]
    close $channel
    set output {}
    set in_obstructions 0
    set layer_now ""
    set cut 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
        if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer_now $name }
        if {$in_obstructions && ($layer_now eq $layer_name || $layer_now in $side_layers)
                && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set boxes [expr {$layer_now eq $layer_name ? $keepouts : [list $strip]}]
            set parts [list [list $x0 $y0 $x1 $y1]]
            foreach box $boxes {
                set next {}
                foreach part $parts { lappend next {*}[rect_minus $part $box] }
                set parts $next
            }
            if {[llength $parts] != 1 || [lindex $parts 0] ne [list $x0 $y0 $x1 $y1]} { incr cut }
            foreach part $parts {
                lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$part]
            }
            continue
        }
        if {[regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
        lappend output $line
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $output \n]
    close $channel
    puts "abstract: $cut obstructions cut over the reach of [llength $keepouts] pins on $layer_name"
}
