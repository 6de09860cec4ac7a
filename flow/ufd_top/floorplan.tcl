source [file dirname [info script]]/setup.tcl

read_verilog $::build_dir/synth.v
link_design ufd_top
read_sdc $::sdc_file
kit_wire_rc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }
foreach library [$db getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# the tile and the SRAM as placed blocks
set tile [$db findMaster ufd_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set sram [$db findMaster fakeram_256x128]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# Macros stand on the pitch that both the sites and the M5 tracks repeat at,
# so that tile pins keep their tracks, and on whole rows.
set x_step [expr {0.432}]
proc snap {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

# Spine height from the wires that pass it where they are most, between
# slots 2 and 3: six halo links both ways, the corrections of the four
# western tiles on their way to the egress in the east end, the commands,
# syndrome bits and status of the four eastern tiles to and from the round
# controller in the west end, and the merge requests and answers of the
# eastern tiles to the arbiter at the centre. They run on the level layers
# M4 and M6, of which a third is left to local wiring and the grid. A spine
# sized for the centre alone (864 wires, 35.6 um) overflowed there.
proc tile_pin_count {master pattern} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[string match $pattern [$mterm getName]]} { incr count }
    }
    return $count
}
set halo_link [expr {[tile_pin_count $tile halo_e_o_*] + [tile_pin_count $tile halo_e_i_*]}]
set control [expr {[tile_pin_count $tile syn_*] + [tile_pin_count $tile ctl_*] + [tile_pin_count $tile sts_*]}]
set crossing [expr {6 * $halo_link + 4 * [tile_pin_count $tile cor_*] + 4 * $control + 4 * [tile_pin_count $tile mrg_*]}]
set tracks_per_micron [expr {1 / 0.048 + 1 / 0.064}]
set spine_height [snap [expr {$crossing / ($tracks_per_micron * 2.0 / 3.0)}] $row_height]

# Channels between tiles of a row hold no cells; 4 um keeps the tiles' straps
# and edge pins apart and leaves room for the top grid's vias.
set channel [snap 4.0 $x_step]

# Each end holds its SRAM, with a halo for its pin escape, and the cells of
# its units at half density over the core's height.
set margin [snap 2.0 $row_height]
set sram_halo 4.0
set core_height [expr {2 * $tile_height + $spine_height}]
proc units_area {block units} {
    set area 0.0
    foreach unit $units { set area [expr {$area + [instance_area $block $unit/*]}] }
    return $area
}
set west_logic [expr {[units_area $block $::west_units] / 0.5 / $core_height}]
set east_logic [expr {[units_area $block $::east_units] / 0.5 / $core_height}]
set west_end [snap [expr {$sram_halo + $sram_width + $sram_halo + max($west_logic, 8.0)}] $x_step]
set east_end [snap [expr {$sram_halo + $sram_width + $sram_halo + max($east_logic, 8.0)}] $x_step]

set die_width [expr {2 * $margin + $west_end + 4 * $tile_width + 3 * $channel + $east_end}]
set die_width [snap $die_width $x_step]
set die_height [expr {2 * $margin + $core_height}]
puts [format "top: tile %.3f x %.3f, spine %.2f for %d wires, channel %.2f, ends %.2f and %.2f, die %.3f x %.3f um" \
    $tile_width $tile_height $spine_height $crossing $channel $west_end $east_end $die_width $die_height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::kit_dir/openRoad/make_tracks.tcl

# Two rows of four tiles facing the spine: the lower row upright with its pins
# up, the upper row mirrored with its pins down, both in the same slot order
# of the mesh links.
set lower_row {u_tile_0 u_tile_1 u_tile_3 u_tile_2}
set upper_row {u_tile_6 u_tile_7 u_tile_5 u_tile_4}
set tiles_x [expr {$margin + $west_end}]
set lower_y $margin
set upper_y [expr {$margin + $tile_height + $spine_height}]
for {set slot 0} {$slot < 4} {incr slot} {
    set x [expr {$tiles_x + $slot * ($tile_width + $channel)}]
    place_macro -macro_name [lindex $lower_row $slot] -location [list $x $lower_y] -orientation R0 -exact
    place_macro -macro_name [lindex $upper_row $slot] -location [list $x $upper_y] -orientation MX -exact
}

# SRAMs at the ends, centred on the spine, pins towards the tiles; their M4
# pins stand on the M4 tracks when y is a multiple of 2.16 um, where rows
# and M4 tracks meet
set spine_centre [expr {$margin + $tile_height + $spine_height / 2}]
set sram_y [snap [expr {$spine_centre - $sram_height / 2}] 2.16]
place_macro -macro_name u_rbuf/u_macro -location [list [expr {$margin + $sram_halo}] $sram_y] -orientation MY -exact
place_macro -macro_name u_clog/u_macro \
    -location [list [expr {$die_width - $margin - $sram_halo - $sram_width}] $sram_y] -orientation R0 -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# no cells in the channels between tiles
for {set slot 0} {$slot < 3} {incr slot} {
    set x [expr {$tiles_x + ($slot + 1) * $tile_width + $slot * $channel}]
    create_blockage -region [list $x $lower_y [expr {$x + $channel}] [expr {$lower_y + $tile_height}]]
    create_blockage -region [list $x $upper_y [expr {$x + $channel}] [expr {$upper_y + $tile_height}]]
}

# taps, with rows cut around the blocks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y 1.0

# scan flip-flops and clock gates that open in shift
puts "scan: [swap_scan_flops $block scan_en] flip-flops swapped, [open_clock_gates $block scan_en] clock gates on scan_en"

source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/pins.tcl

# Each halo link's register stage gets a region at the midpoint of the two
# pin groups that it joins, so that neither leg spends more than the share of
# the period that the tile's port budget leaves to the top. Unguided, the
# placer pushed the stages of the links that cross the arbiter out of its way,
# next to one of their tiles, and left the other leg 375 um long. Longer links
# are placed first, and a box that meets one already placed moves towards the
# spine's middle by its own height.
proc pin_group_centre {inst pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { error "no pin of [$inst getName] matches $pattern" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set links {}
for {set k 0} {$k < 6} {incr k} {
    lappend links "u_spine/g_east_west\[$k\].u_link" u_tile_$k halo_e_* u_tile_[expr {$k + 2}] halo_w_*
}
for {set tx 0} {$tx < 4} {incr tx} {
    lappend links "u_spine/g_north_south\[$tx\].u_link" u_tile_[expr {2 * $tx}] halo_s_* u_tile_[expr {2 * $tx + 1}] halo_n_*
}
set spine_bottom [expr {($lower_y + $tile_height) * $dbu}]
set spine_top [expr {$upper_y * $dbu}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

set stages {}
foreach {link tile_a pins_a tile_b pins_b} $links {
    lassign [pin_group_centre [$block findInst $tile_a] $pins_a] ax ay
    lassign [pin_group_centre [$block findInst $tile_b] $pins_b] bx by
    set members [lmap inst [$block getInsts] {
        expr {[string first "$link." [string map {\\ ""} [$inst getName]]] == 0 ? $inst : [continue]}
    }]
    if {![llength $members]} { error "no cell of $link" }
    set length [expr {abs($ax - $bx) + abs($ay - $by)}]
    lappend stages [list $length $link $members [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]]
}

# a box twice as wide as it is high that the stage's cells fill to a quarter,
# in whole rows; four stages share the column at the arbiter, and with two
# entries a direction their squares no longer fit the spine's height
set placed_boxes {}
set row_dbu [expr {int(round($row_height * $dbu))}]
foreach stage [lsort -real -decreasing -index 0 $stages] {
    lassign $stage length link members mid_x mid_y
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set side [expr {int(ceil(sqrt($area / 0.25 / 2.0) / $row_dbu)) * $row_dbu}]
    set width [expr {2 * $side}]
    set x0 [expr {int(round($mid_x - $width / 2.0))}]
    if {$mid_y <= $spine_bottom} {
        set y0 [expr {int($spine_bottom)}]
        set step $row_dbu
    } elseif {$mid_y >= $spine_top} {
        set y0 [expr {int($spine_top) - $side}]
        set step [expr {-$row_dbu}]
    } else {
        set y0 [expr {int(round($spine_middle - $side / 2.0))}]
        set step $row_dbu
    }
    set free 0
    while {!$free} {
        set free 1
        foreach box $placed_boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x0 + $width > $bx0 && $y0 < $by1 && $y0 + $side > $by0} {
                set free 0
                set y0 [expr {$step > 0 ? $by1 : $by0 - $side}]
                break
            }
        }
    }
    set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $side}]]
    lappend placed_boxes $box
    set name [string map {u_spine/ "" \[ _ \] "" .u_link ""} $link]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "link %s: %d cells in %.1f x %.1f um at (%.1f, %.1f), pins %.0f um apart" $link [llength $members] \
        [microns $width] [microns $side] [microns [lindex $box 0]] [microns [lindex $box 1]] [microns $length]]
}

save_stage floorplan
