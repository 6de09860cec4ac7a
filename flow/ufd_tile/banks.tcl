# Each halo bank beside its own side of the vertex array: n along the pin
# edge, s along the far edge, e and w along the short edges. A strip holds its
# bank at the placement density, and the n and s strips run between the
# short-edge strips.
set bank_density [flow_setting TILE_BANK_DENSITY 0.6]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set bank_area {}
foreach side {n e s w} {
    set area [instance_area $block [format $::bank_pattern $side]]
    if {$area == 0} { error "no cells match halo bank $side ([format $::bank_pattern $side])" }
    dict set bank_area $side $area
}
set west_depth [expr {[dict get $bank_area w] / $core_height / $bank_density}]
set east_depth [expr {[dict get $bank_area e] / $core_height / $bank_density}]
set span [expr {$core_width - $west_depth - $east_depth}]
set north_depth [expr {[dict get $bank_area n] / $span / $bank_density}]
set south_depth [expr {[dict get $bank_area s] / $span / $bank_density}]

proc to_dbu {microns} { return [expr {int(round($microns * $::dbu))}] }
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set inner_west [expr {$x0 + [to_dbu $west_depth]}]
set inner_east [expr {$x1 - [to_dbu $east_depth]}]
dict set strips w [list $x0 $y0 $inner_west $y1]
dict set strips e [list $inner_east $y0 $x1 $y1]
dict set strips n [list $inner_west [expr {$y1 - [to_dbu $north_depth]}] $inner_east $y1]
dict set strips s [list $inner_west $y0 $inner_east [expr {$y0 + [to_dbu $south_depth]}]]

foreach side {n e s w} {
    set members [guide_instances $block halo_$side [format $::bank_pattern $side] [dict get $strips $side]]
    puts [format "bank %s: %d cells, %.1f um2, strip %s" $side $members [dict get $bank_area $side] \
        [lmap value [dict get $strips $side] { expr {double($value) / $dbu} }]]
}
