set ::kit_dir $::env(FLOW_HOME)/platforms/asap7
set ::kit_lib_dir $::kit_dir/lib/NLDM
set ::kit_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}

# liberty files of one corner (SS, TT, FF) for the given thresholds
proc kit_libraries {corner flavors} {
    set files {}
    foreach flavor $flavors {
        foreach family {INVBUF SIMPLE AO OA} {
            lappend files $::kit_lib_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_[dict get $::kit_dates $family].lib.gz
        }
        lappend files $::kit_lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    return $files
}

# technology, cells and the SRAM, at the slow and fast corners unless one is named
proc read_kit {{corners {ss ff}} {macro_views {}}} {
    read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $::kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $::kit_dir/lef/fakeram_256x128.lef
    foreach lef [dict keys $macro_views] { read_lef $lef }

    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get {ss SS tt TT ff FF} $corner]
        foreach lib [kit_libraries $kit_corner {RVT LVT SLVT}] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::kit_lib_dir/fakeram_256x128.lib
        dict for {lef views} $macro_views {
            read_liberty -corner $corner [dict get $views $corner]
        }
    }
}

# cells that neither repair nor the tree builder may use; SLVT waits for
# the paths that miss with LVT and RVT alone
proc kit_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICG* *_ASAP7_75t_SL}
}

proc kit_allow_slvt {} {
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICG*}
}

# Setup repair in LVT and RVT first. SLVT is allowed only for the paths that
# are still short of the margin after that, and the router's hook keeps the
# swap to the cells of those paths.
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin
    if {[worst_slack -max] < $margin} {
        kit_allow_slvt
        set ::slvt_swap_options {}
        flow_hook slvt_swap
        repair_timing -setup -setup_margin $margin {*}$::slvt_swap_options
        kit_dont_use
    }
}

# share of SLVT among the placed standard cells, in percent
proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

# wire values, with clock wires on M5 where the tree is routed
proc kit_wire_rc {} {
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}
