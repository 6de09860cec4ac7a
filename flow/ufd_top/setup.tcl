set flow_lib [file normalize [file dirname [info script]]/../lib]
foreach library {stage kit scan pins regions spares} { source $flow_lib/$library.tcl }

set ::build_dir [flow_setting FLOW_BUILD build/ufd_top]
set ::tile_dir [flow_setting TILE_BUILD build/ufd_tile]
set ::sdc_file constraints/ufd_top/func.sdc
set_thread_count [flow_setting FLOW_THREADS 8]

# the tile's abstract, with the view of each corner
set corners [flow_setting FLOW_CORNERS {ss ff}]
set tile_views {}
foreach corner $corners { dict set tile_views $corner $::tile_dir/ufd_tile_$corner.lib }
read_kit $corners [dict create $::tile_dir/ufd_tile.lef $tile_views]
kit_dont_use

# units whose cells gather at the west and east ends; the rest meet in the spine
set ::west_units {u_ingress u_regs u_tap u_mbist u_rbuf_collar}
set ::east_units {u_egress u_clog_collar}
