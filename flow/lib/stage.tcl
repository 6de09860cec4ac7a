proc flow_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Steps that go beyond OpenROAD's commands stand in the router's hooks, in the
# folder that FLOW_HOOKS names; with none named the flow leaves them out.
proc flow_hook {name} {
    set folder [flow_setting FLOW_HOOKS ""]
    if {$folder eq ""} { return 0 }
    set file $folder/$name.tcl
    if {![file exists $file]} { error "the hook $file is missing" }
    uplevel #0 [list source $file]
    return 1
}

# the stage's database for the next stage, and DEF for sign-off and pictures
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# extraction of the routed wires, read back so that timing and the written
# views see it; the timer keeps estimates until a SPEF is read
proc extract_stage {name} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    read_spef $::build_dir/$name.spef
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
}

# setup slack at the slow corner and hold at the fast one, into the stage's report
proc report_stage {name} {
    set report $::build_dir/$name.timing.rpt
    report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $report
    report_checks -path_delay min -corner ff -group_path_count 5 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f slvt_pct %.1f" \
        $name [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
        [slvt_share [ord::get_db_block]]]
    puts $summary
    set channel [open $::build_dir/$name.summary w]
    puts $channel $summary
    close $channel
    report_design_area
}
