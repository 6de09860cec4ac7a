source [file dirname [info script]]/setup.tcl

read_verilog $::build_dir/synth.v
link_design ufd_tile
read_sdc $::sdc_file
kit_wire_rc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# cell area with every flip-flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The outline was sized at RTL freeze as a core of twice the height in width
# at 52% utilization, taps taking about 1.5% more: 219 rows of 2,177 sites.
# It stays frozen, because the top's floorplan and its routing at the tiles'
# pin edges are built on it. The cells of a later netlist must still fit it
# at about the target utilization.
set rows [flow_setting TILE_CORE_ROWS 219]
set sites [flow_setting TILE_CORE_SITES 2177]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set utilization [expr {$cell_area * 1.015 / ($core_width * $core_height)}]
set target [flow_setting TILE_UTILIZATION 0.52]
if {$utilization > $target + 0.01 || $utilization < $target - 0.03} {
    error [format "cells fill %.1f%% of the frozen core, against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
}

# A margin of four rows at the pin edge and the far edge, and as much at the
# short edges, keeps pins and straps clear of the rows.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "tile: cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $rows $die_width $die_height [expr {100 * $utilization}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::kit_dir/openRoad/make_tracks.tcl

# taps within the kit's distance of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# scan flip-flops and clock gates that open in shift
puts "scan: [swap_scan_flops $block scan_en] flip-flops swapped, [open_clock_gates $block scan_en] clock gates on scan_en"

source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/banks.tcl

save_stage floorplan
