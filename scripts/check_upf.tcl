set upf_file $::env(UPF_FILE)
set netlist $::env(UPF_NETLIST)
set tile_lef $::env(UPF_TILE_LEF)
set kit $::env(FLOW_HOME)/platforms/asap7/lef

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# design
foreach lef [list $kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef \
                 $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/fakeram_256x128.lef $tile_lef] {
    read_lef $lef
}
# The hierarchy is kept, so that the isolation signal can be found by its
# pin on u_power.
read_verilog $netlist
link_design -hier ufd_top
set block [ord::get_db_block]

# OpenROAD reads the domain, isolation and interface-cell commands itself. It
# has no supply-network or power-state commands, so these record what they are
# given and are checked against each other below.
array set supply_ports {}
array set supply_nets {}
array set port_states {}
array set domain_supplies {}
array set pst_supplies {}
array set pst_states {}

proc create_supply_port {name args} {
    set ::supply_ports($name) ""
}
proc create_supply_net {name args} {
    set ::supply_nets($name) ""
}
proc connect_supply_net {net args} {
    if {![info exists ::supply_nets($net)]} { fail "connect_supply_net: no supply net $net" }
    set ports [dict get $args -ports]
    foreach port $ports {
        if {![info exists ::supply_ports($port)]} { fail "connect_supply_net: no supply port $port" }
        set ::supply_ports($port) $net
    }
}
proc set_domain_supply_net {domain args} {
    foreach key {-primary_power_net -primary_ground_net} {
        set net [dict get $args $key]
        if {![info exists ::supply_nets($net)]} { fail "set_domain_supply_net $domain: no supply net $net" }
    }
    set ::domain_supplies($domain) [list [dict get $args -primary_power_net] [dict get $args -primary_ground_net]]
}
proc add_port_state {port args} {
    if {![info exists ::supply_ports($port)]} { fail "add_port_state: no supply port $port" }
    foreach {key state} $args {
        if {$key ne "-state"} { fail "add_port_state $port: unknown option $key" }
        lappend ::port_states($port) [lindex $state 0]
    }
}
proc create_pst {name args} {
    set ::pst_supplies($name) [dict get $args -supplies]
    foreach supply $::pst_supplies($name) {
        if {![info exists ::supply_ports($supply)] && ![info exists ::supply_nets($supply)]} {
            fail "create_pst $name: no supply $supply"
        }
    }
}
proc add_pst_state {name args} {
    set pst [dict get $args -pst]
    set states [dict get $args -state]
    if {![info exists ::pst_supplies($pst)]} { fail "add_pst_state $name: no table $pst" ; return }
    if {[llength $states] != [llength $::pst_supplies($pst)]} { fail "add_pst_state $name: [llength $states] states" }
    foreach supply $::pst_supplies($pst) state $states {
        if {![info exists ::port_states($supply)] || $state ni $::port_states($supply)} {
            fail "add_pst_state $name: $supply has no state $state"
        }
    }
    set ::pst_states($name) $states
}

# read
if {[catch {read_upf -file $upf_file} message]} {
    fail "read_upf: $message"
    puts "upf: failed ([llength $failures] failures)"
    exit 1
}

# supplies and domains
foreach port {VDD_AO VDD_SW VSS} {
    if {![info exists supply_ports($port)] || $supply_ports($port) ne $port} { fail "supply port $port not on net $port" }
}
set domains {}
foreach domain [$block getPowerDomains] {
    dict set domains [$domain getName] [$domain getElements]
}
if {[lsort [dict keys $domains]] ne {PD_AO PD_SW}} { fail "domains [dict keys $domains], expected PD_AO and PD_SW" }
if {[dict exists $domains PD_AO] && [dict get $domains PD_AO] ne "."} { fail "PD_AO is not the top's scope" }
set switched {}
if {[dict exists $domains PD_SW]} { set switched [dict get $domains PD_SW] }
if {[lsort $switched] ne {u_tile_4 u_tile_5 u_tile_6 u_tile_7}} { fail "PD_SW holds $switched" }
foreach element $switched {
    set inst [$block findInst $element]
    if {$inst eq "NULL"} {
        fail "PD_SW element $element is no instance of the netlist"
    } elseif {[[$inst getMaster] getName] ne "ufd_tile"} {
        fail "PD_SW element $element is a [[$inst getMaster] getName]"
    }
}
foreach {domain power} {PD_AO VDD_AO PD_SW VDD_SW} {
    if {![info exists domain_supplies($domain)] || $domain_supplies($domain) ne [list $power VSS]} {
        fail "$domain is not supplied by $power and VSS"
    }
}

# power states: VDD_AO on throughout, VDD_SW both on and off
set tables [array names pst_supplies]
if {[llength $tables] != 1} { fail "[llength $tables] power state tables" }
set seen {}
foreach {name states} [array get pst_states] {
    foreach supply $pst_supplies([lindex $tables 0]) state $states {
        dict lappend seen $supply $state
    }
}
if {![dict exists $seen VDD_AO] || [lsort -unique [dict get $seen VDD_AO]] ne {ON}} { fail "VDD_AO is not on in every state" }
if {![dict exists $seen VDD_SW] || [lsort -unique [dict get $seen VDD_SW]] ne {OFF ON}} { fail "VDD_SW is not both on and off" }
puts "upf: [array size pst_states] power states: [join [lmap {name states} [array get pst_states] {set _ "$name {$states}"}] {, }]"

# both domains run at one voltage
if {[llength [$block getLevelShifters]] != 0} { fail "[llength [$block getLevelShifters]] level shifter strategies" }

# isolation strategy
set isolations [$block getIsolations]
if {[llength $isolations] != 1} { fail "[llength $isolations] isolation strategies" }
set clamp_masters {}
set signal ""
foreach isolation $isolations {
    set signal [$isolation getIsolationSignal]
    foreach {getter expected} {getAppliesTo outputs getClampValue 0 getLocation parent getIsolationSense low} {
        if {[$isolation $getter] ne $expected} { fail "isolation [$isolation getName]: $getter is [$isolation $getter]" }
    }
    if {[[$isolation getPowerDomain] getName] ne "PD_SW"} { fail "isolation [$isolation getName] is not on PD_SW" }
    foreach master [$isolation getIsolationCells] { lappend clamp_masters [$master getName] }
}
if {$clamp_masters eq {}} { fail "no clamp cell named" }

# Every output of a switched tile must reach only clamp cells, through
# buffers at most, and each clamp's other input must come from u_power.
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUFx* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[loads_through_buffers [$out getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    return $loads
}
proc driver_through_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUFx* [[$inst getMaster] getName]]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { return [driver_through_buffers [$in getNet]] }
            }
        }
        return $inst
    }
    return "NULL"
}

# the isolation signal is an output pin of u_power
set signal_driver "NULL"
if {![string match u_power/* $signal] || [catch {get_pins $signal} pins] || [llength $pins] != 1} {
    fail "isolation signal $signal is no pin of u_power"
} else {
    set signal_net [$block findNet [get_full_name [get_nets -of_objects $pins]]]
    if {$signal_net eq "NULL"} {
        fail "isolation signal $signal is on no net"
    } else {
        set signal_driver [driver_through_buffers $signal_net]
    }
}

set clamped 0
set enable_nets {}
foreach element $switched {
    set inst [$block findInst $element]
    if {$inst eq "NULL"} continue
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set pin "$element/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail "$pin is unconnected" ; continue }
        set loads [loads_through_buffers $net]
        if {$loads eq {}} { fail "$pin drives nothing" ; continue }
        foreach load $loads {
            if {[$load getObjectType] eq "dbBTerm"} { fail "$pin reaches the port [$load getName] unclamped" ; continue }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {$master ni $clamp_masters} { fail "$pin reaches [$cell getName] ($master), no clamp" ; continue }
            foreach other [$cell getITerms] {
                if {![$other isInputSignal] || $other eq $load} continue
                set source [driver_through_buffers [$other getNet]]
                if {$source eq "NULL" || ![string match u_power/* [$source getName]]} {
                    fail "clamp [$cell getName] takes its enable from [expr {$source eq "NULL" ? "nothing" : [$source getName]}]"
                } else {
                    dict set enable_nets $element [$source getName] $source
                }
            }
            incr clamped
        }
    }
    if {$outputs == 0 || ![dict exists $enable_nets $element]} { fail "$element has no clamped output" ; continue }
    set sources [dict get $enable_nets $element]
    puts "upf: $element has $outputs outputs, clamped with enables from [dict keys $sources]"
    if {[dict size $sources] != 1} { fail "the clamps of $element take [dict size $sources] enables" }
}

# Each tile's clamps have their own copy of the enable. The isolation signal
# must be one of these copies.
set copies [lsort -unique [concat {*}[lmap {element sources} $enable_nets {dict values $sources}]]]
if {$signal_driver ni $copies} { fail "isolation signal $signal enables no clamp of the switched row" }
puts "upf: $clamped clamp cells on the outputs of [llength $switched] switched tiles"
if {$failures ne {}} {
    puts "upf: failed ([llength $failures] failures)"
    exit 1
}
puts "upf: passed"
exit 0
