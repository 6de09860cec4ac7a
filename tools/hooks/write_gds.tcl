# the router's own GDS writer, which merges the kit's cells and the blocks'
# GDS by name and leaves the SRAM view empty
set options [list -tech $::kit_dir/KLayout/asap7.lyt -cells $::gds_cells]
if {$::gds_blocks ne ""} { lappend options -blocks $::gds_blocks }
if {$::gds_empty ne ""} { lappend options -allow_empty $::gds_empty }
write_gds {*}$options $::build_dir/final.gds
