# slack in ps of the paths through the spare cells that a metal-only change used,
# on its final database with its own extraction, at SS for setup and FF for hold
source flow/ufd_top/setup.tcl
source flow/ufd_top/eco_patch.tcl

set ::clock_tree_built 1
read_db $::build_dir/final.odb
read_sdc $::sdc_file
foreach corner {ss ff} { read_spef -corner $corner $::build_dir/eco.spef }

set report [open $::build_dir/eco_paths.rpt w]
dict for {inst_name pins} $eco_cells {
    set output [expr {[string match *dff* $inst_name] ? "QN" : "Y"}]
    set pin [get_pins $inst_name/$output]
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner ss] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner ff] 0] slack]
    puts $report [format "%-18s setup_ps %7.1f hold_ps %6.1f" $inst_name $setup $hold]
}
close $report
puts [exec cat $::build_dir/eco_paths.rpt]
