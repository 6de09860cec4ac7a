# supplies: the switched row on VDD_SW, everything else on VDD_AO
add_global_connection -net VDD_AO -inst_pattern {^(?!u_tile_[4-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_tile_[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# One domain holds both supplies, so that VSS is one mesh; VDD_SW runs on
# straps of its own between those of VDD_AO and VSS over the upper row.
set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_SW

# Always-on grid: rails on M1 and M2, M5 and M6 straps as in the tile over
# the spine and the ends, M7 straps over every tile for its M6 pins, and the
# M8 and M9 mesh under the bumps. The mesh leaves every third track of its
# 15 um pitch to VDD_SW.
set core_x0 [microns [[$block getCoreArea] xMin]]
set core_y0 [microns [[$block getCoreArea] yMin]]
set mesh_pitch 15.0
set mesh_width 1.6
set mesh_offset 2.0
set m7_pitch 10.8
set m7_offset 2.0
define_pdn_grid -name always_on -voltage_domains CORE
add_pdn_stripe -grid always_on -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid always_on -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid always_on -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD_AO VSS}
add_pdn_stripe -grid always_on -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD_AO VSS}
add_pdn_stripe -grid always_on -layer M7 -width 0.544 -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - 0.544}] \
    -offset $m7_offset -nets {VDD_AO VSS}
foreach layer {M8 M9} {
    add_pdn_stripe -grid always_on -layer $layer -width $mesh_width -pitch $mesh_pitch \
        -spacing [expr {$mesh_pitch / 3 - $mesh_width}] -offset $mesh_offset -nets {VDD_AO VSS}
}

# VDD_SW on M8 across the upper row's band, on the mesh's third track
set switched_low [tcl::mathfunc::min {*}[lmap name {u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
    [[$block findInst $name] getBBox] yMin
}]]
set switched_high [tcl::mathfunc::max {*}[lmap name {u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
    [[$block findInst $name] getBBox] yMax
}]]
set third [expr {$mesh_offset + 2 * $mesh_pitch / 3}]
set first_track [expr {int(ceil(([microns $switched_low] - $core_y0 - $third) / $mesh_pitch))}]
set last_track [expr {int(floor(([microns $switched_high] - $core_y0 - $third - $mesh_width) / $mesh_pitch))}]
add_pdn_stripe -grid always_on -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$third + $first_track * $mesh_pitch}] -number_of_straps [expr {$last_track - $first_track + 1}] \
    -nets {VDD_SW}

add_pdn_connect -grid always_on -layers {M1 M2}
add_pdn_connect -grid always_on -layers {M2 M5}
add_pdn_connect -grid always_on -layers {M5 M6}
add_pdn_connect -grid always_on -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid always_on -layers {M7 M8}
add_pdn_connect -grid always_on -layers {M8 M9} -cut_pitch 0.114

# always-on tiles: their M6 pins meet the M7 straps above them
define_pdn_grid -name tiles_on -macro -instances {u_tile_[0-3]} -voltage_domains CORE -grid_over_boundary -halo 1.0
add_pdn_connect -grid tiles_on -layers {M6 M7} -cut_pitch 0.078

# Switched tiles: over them the macro grid takes the place of the always-on
# M7 and M9 straps, with VSS and VDD_SW alternating. Their M7 straps meet the
# tile's M6 pins and the always-on M8 mesh, whose VSS straps and VDD_SW
# straps run across the whole upper row and join the four tiles.
foreach name {u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
    define_pdn_grid -name switched_$name -macro -instances "^$name\$" -voltage_domains CORE -grid_over_boundary -halo 1.0
    add_pdn_stripe -grid switched_$name -layer M7 -width 0.544 -pitch $m7_pitch -spacing [expr {$m7_pitch / 2 - 0.544}] \
        -offset $m7_offset -nets {VSS VDD_SW}
    add_pdn_stripe -grid switched_$name -layer M9 -width $mesh_width -pitch 10.0 -spacing [expr {5.0 - $mesh_width}] \
        -offset $mesh_offset -nets {VSS VDD_SW}
    add_pdn_connect -grid switched_$name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid switched_$name -layers {M7 M8}
    add_pdn_connect -grid switched_$name -layers {M8 M9} -cut_pitch 0.114
}

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name srams -macro -cells {fakeram_256x128} -voltage_domains CORE -halo {2.0 0.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3 -nets {VDD_AO VSS}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# The channels between tiles hold no cells, and a strap ending there meets
# only a tile's edge, which in the upper row is on VDD_SW. Straps of M5 to M7
# are kept out of them while the grid is built.
set channel_obstructions {}
foreach row_y [list $lower_y $upper_y] {
    for {set slot 0} {$slot < 3} {incr slot} {
        set x [expr {$tiles_x + ($slot + 1) * $tile_width + $slot * $channel}]
        foreach layer {M5 M6 M7} {
            lappend channel_obstructions [odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
                [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}] \
                [expr {round(($x + $channel) * $dbu)}] [expr {round(($row_y + $tile_height) * $dbu)}]]
        }
    }
}
pdngen
foreach obstruction $channel_obstructions { odb::dbObstruction_destroy $obstruction }
