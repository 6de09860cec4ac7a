set flow_lib [file normalize [file dirname [info script]]/../lib]
foreach library {stage kit scan pins regions abstract spares} { source $flow_lib/$library.tcl }

set ::build_dir [flow_setting FLOW_BUILD build/ufd_tile]
set ::sdc_file constraints/ufd_tile/func.sdc
set_thread_count [flow_setting FLOW_THREADS 8]

read_kit [flow_setting FLOW_CORNERS {ss ff}]
kit_dont_use
set ::bank_pattern {u_halo/u_bank_%s/*}
