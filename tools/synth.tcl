
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 8]

# slow corner, low and regular threshold
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set libraries {}
foreach vt {L R} {
    set flavor [dict get {L LVT R RVT} $vt]
    foreach family {INVBUF SIMPLE AO OA} {
        lappend libraries $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_[dict get $dates $family].lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
read_liberty {*}$libraries
foreach macro_lib [setting SYNTH_MACRO_LIBS] { read_liberty $macro_lib }

# Plain rising-edge flip-flops only: each is swapped for its SDFH twin after
# the floorplan. DFFHQx4 has no scan twin. The xp cells crowd the pin tracks.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [setting SYNTH_RESETS rst_n]

# clock gates from register enables
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# units keep their own names for placement
set keep [setting SYNTH_KEEP]
if {$keep ne ""} { set_keep_hierarchy -in_place {*}$keep }

# design
set files [split [string trim [setting SYNTH_FILES]]]
set blackboxes {}
foreach module [setting SYNTH_BLACKBOX] { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}$files
link_design $top

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
write_register_record $out/registers.tsv
write_hints $out/hints
write_netlist $out/synth.v
