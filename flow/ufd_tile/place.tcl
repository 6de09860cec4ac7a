source [file dirname [info script]]/setup.tcl

load_stage floorplan
read_sdc $::sdc_file
kit_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# global placement, timing driven
global_placement -timing_driven -density [flow_setting TILE_PLACE_DENSITY 0.62] \
    -random_seed [flow_setting FLOW_SEED 1]

# two chains of the one clock domain, stitched by location, with the
# registers of each clock gate together
set row_band [expr {4 * 270}]
set lengths [stitch_domain $block clk {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} $row_band {} 1]
puts "scan chains: $lengths"

# a buffer at every switching port, then electrical repair, legal places
# and setup repair before the tree
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Spare groups for metal-only fixes, about 2% of the logic cells, at sites
# spread over the legalized control registers, none farther than 20 um from
# a site, each group in the free sites nearest its site and its flip-flops
# spliced into the chain. The vertex array has none of its own.
set spare_groups [expr {int(round(0.02 * [logic_cell_count $block] / [spare_group_size]))}]
set control [control_registers $block {u_ctrl/* u_peel/* u_loader/* u_union/* u_halo/u_bank_*/error*
    u_halo/u_bank_*/i_ready* u_halo/u_bank_*/in_count* u_halo/u_bank_*/o_valid* u_halo/u_bank_*/out_count*} {}]
set placed [place_spare_groups $block $spare_groups [list clk $control] {clk {scan_in[0] scan_in[1]}} scan_en 20.0 $::build_dir/spares.txt]
puts "spares: $placed groups of [spare_group_size] cells for [llength $control] control registers"

write_chains $block $::build_dir/chains.txt {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}

estimate_parasitics -placement
repair_setup 0
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place

# global route for the overflow figure
global_route -allow_congestion -verbose -congestion_report_file $::build_dir/place.congestion.rpt
save_stage place
