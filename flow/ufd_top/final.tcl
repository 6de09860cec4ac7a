source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage route

# The routed top as the hand-off database, DEF, netlist and GDS, with the
# tile's own GDS; the SRAM is a view without a layout.
save_stage final
set ::gds_cells [concat [lmap flavor {R L SL} { string cat $::kit_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }] \
    $::tile_dir/final.gds]
set ::gds_blocks ufd_tile
set ::gds_empty {fakeram_256x128}
flow_hook write_gds
