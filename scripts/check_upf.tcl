set upf_file $::env(UPF_FILE)
set derived_file $::env(UPF_DERIVED)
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
# The synthesized netlist keeps its hierarchy, so that an isolation signal is
# found by its pin on u_power. The final netlist is flat and has no such pin.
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
if {[catch {read_upf -file $derived_file} message]} {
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

# isolation read by OpenROAD
set isolations [$block getIsolations]
if {[llength $isolations] != 1} { fail "OpenROAD read [llength $isolations] isolation strategies" }
set read_signals {}
set read_cells {}
foreach isolation $isolations {
    lappend read_signals [$isolation getIsolationSignal]
    foreach {getter expected} {getAppliesTo outputs getClampValue 0 getLocation parent getIsolationSense low} {
        if {[$isolation $getter] ne $expected} { fail "isolation [$isolation getName]: $getter is [$isolation $getter]" }
    }
    if {[[$isolation getPowerDomain] getName] ne "PD_SW"} { fail "isolation [$isolation getName] is not on PD_SW" }
    foreach master [$isolation getIsolationCells] { lappend read_cells [$master getName] }
}

# The hand-off UPF is read in a child interpreter whose UPF commands only
# record their words, because OpenROAD's set_isolation takes no -elements.
proc record_command {args} {
    lappend ::recorded $args
}
proc upf_commands {file} {
    set ::recorded {}
    set reader [interp create -safe]
    foreach command {create_supply_port create_supply_net connect_supply_net create_power_domain set_domain_supply_net
                     add_port_state create_pst add_pst_state set_isolation use_interface_cell set_level_shifter} {
        interp alias $reader $command {} record_command $command
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {interp eval $reader $text} message]} { fail "$file: $message" }
    interp delete $reader
    return $::recorded
}
set handoff [upf_commands $upf_file]
set derived [upf_commands $derived_file]
foreach {list commands} [list handoff $handoff derived $derived] {
    set rest($list) {}
    foreach command $commands {
        if {[lindex $command 0] ni {set_isolation use_interface_cell}} { lappend rest($list) $command }
    }
}
if {$rest(handoff) ne $rest(derived)} { fail "$derived_file differs from $upf_file outside the isolation" }

# hand-off strategies
set strategies {}
set interface_cells {}
set handoff_switched {}
foreach command $handoff {
    set options [lassign $command verb name]
    if {$verb ni {set_isolation use_interface_cell create_power_domain}} continue
    if {[llength $options] % 2} { fail "$verb $name: an option has no value" ; continue }
    switch $verb {
        create_power_domain {
            if {$name eq "PD_SW"} { set handoff_switched [dict get $options -elements] }
        }
        set_isolation {
            foreach key [dict keys $options] {
                if {$key ni {-domain -elements -applies_to -clamp_value -isolation_signal -isolation_sense -location}} {
                    fail "set_isolation $name: unexpected option $key"
                }
            }
            if {[dict exists $strategies $name]} { fail "set_isolation $name is given twice" }
            dict set strategies $name $options
        }
        use_interface_cell {
            if {![dict exists $options -strategy] || ![dict exists $options -lib_cells]} { fail "use_interface_cell $name names no strategy or cell" ; continue }
            if {![dict exists $options -domain] || [dict get $options -domain] ne "PD_SW"} { fail "use_interface_cell $name is not on PD_SW" }
            foreach strategy [dict get $options -strategy] {
                if {![dict exists $strategies $strategy]} { fail "use_interface_cell $name names no strategy $strategy" }
                dict lappend interface_cells $strategy {*}[dict get $options -lib_cells]
            }
        }
    }
}
if {[lsort $handoff_switched] ne [lsort $switched]} { fail "PD_SW holds $handoff_switched in $upf_file and $switched in $derived_file" }
if {[dict size $strategies] == 0} { fail "$upf_file has no isolation strategy" }

# tracing through buffers and inverters, which repair also uses as buffers;
# a clamp must be reached, and its enable driven, through an even number of
# inverters
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUFx* $master]} { return buffer }
    if {[string match INVx* $master] || [string match CKINV* $master]} { return inverter }
    return ""
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}
# loads as pairs of a load and its inversion parity
proc loads_through_buffers {net {parity 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind ne "" && [output_net $inst] ne "NULL"} {
            lappend loads {*}[loads_through_buffers [output_net $inst] [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list $bterm $parity] }
    return $loads
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}
# the first driver that is no buffer or inverter, or NULL if the inverters
# on the way are odd in number
proc driver_through_buffers {net} {
    set parity 0
    set inst [driver $net]
    while {$inst ne "NULL" && [repeater_kind $inst] ne "" && [input_net $inst] ne "NULL"} {
        if {[repeater_kind $inst] eq "inverter"} { set parity [expr {1 - $parity}] }
        set inst [driver [input_net $inst]]
    }
    return [expr {$parity ? "NULL" : $inst}]
}

# A flat netlist writes a hierarchical name with escaped dividers (u_power\/_044_).
proc plain {name} {
    string map {\\ ""} $name
}

# An isolation signal is a pin of the synthesized netlist. Flattening keeps the
# name of the net on that pin from the parent's side, so a flat netlist finds
# the signal by that net name, as the synthesized netlist's run has recorded it
# with its driver.
set signal_map {}
if {[info exists ::env(UPF_SIGNALS_IN)]} {
    if {[catch {open $::env(UPF_SIGNALS_IN)} channel]} {
        fail "no signal map: $channel"
    } else {
        foreach line [split [read $channel] \n] {
            if {[string trim $line] eq ""} continue
            if {[llength $line] != 3} { fail "signal map: unparsed line $line" ; continue }
            dict set signal_map {*}$line
        }
        close $channel
    }
}
proc signal_net {signal} {
    set block [ord::get_db_block]
    if {![catch {get_pins $signal} pins] && [llength $pins] == 1} {
        if {[catch {get_full_name [get_nets -of_objects $pins]} name]} { return "NULL" }
        set net [$block findNet $name]
        if {$net ne "NULL" && [driver $net] ne "NULL"} { lappend ::signal_names $signal $name [plain [[driver $net] getName]] }
        return $net
    }
    if {![dict exists $::signal_map $signal]} { return "NULL" }
    lassign [dict get $::signal_map $signal] name recorded
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "isolation signal $signal: no net $name in the netlist"
    } elseif {[driver $net] eq "NULL" || [plain [[driver $net] getName]] ne $recorded} {
        fail "isolation signal $signal: net $name is not driven by $recorded"
        return "NULL"
    }
    return $net
}

# each strategy against the netlist
set signal_names {}
set coverage {}
set enables {}
dict for {strategy options} $strategies {
    foreach {key expected} {-domain PD_SW -applies_to outputs -clamp_value 0 -isolation_sense low -location parent} {
        if {![dict exists $options $key] || [dict get $options $key] ne $expected} { fail "$strategy: $key is not $expected" }
    }
    set elements $switched
    if {[dict exists $options -elements]} { set elements [dict get $options -elements] }
    foreach element $elements {
        if {[$block findInst $element] eq "NULL"} { fail "$strategy names $element, which is not in the netlist" ; continue }
        if {$element ni $switched} { fail "$strategy names $element, which is not in PD_SW" ; continue }
        dict lappend coverage $element $strategy
    }
    if {![dict exists $interface_cells $strategy]} { fail "$strategy has no interface cell" ; dict set interface_cells $strategy {} }
    foreach cell [dict get $interface_cells $strategy] {
        if {[[ord::get_db] findMaster $cell] eq "NULL"} { fail "$strategy: no cell $cell" }
    }
    set signal ""
    set source "NULL"
    if {![dict exists $options -isolation_signal]} {
        fail "$strategy has no isolation signal"
    } else {
        set signal [dict get $options -isolation_signal]
        set net [signal_net $signal]
        if {$net eq "NULL"} {
            fail "$strategy: isolation signal $signal is not in the netlist"
        } else {
            set source [driver_through_buffers $net]
            if {$source eq "NULL"} { fail "$strategy: isolation signal $signal has no driver" }
        }
    }
    dict set enables $strategy [list $signal $source]
}
if {[info exists ::env(UPF_SIGNALS_OUT)]} {
    set channel [open $::env(UPF_SIGNALS_OUT) w]
    foreach {signal name recorded} $signal_names { puts $channel [list $signal $name $recorded] }
    close $channel
}

# OpenROAD's strategy stands for them all.
foreach signal $read_signals {
    if {$signal ni [lmap {enable source} [concat {*}[dict values $enables]] {set enable}]} {
        fail "OpenROAD's isolation signal $signal is in no strategy of $upf_file"
    }
}
if {[lsort -unique $read_cells] ne [lsort -unique [concat {*}[dict values $interface_cells]]]} {
    fail "OpenROAD's clamp cells [lsort -unique $read_cells] differ from those of $upf_file"
}

# every clamp against its strategy
set clamped {}
foreach element $switched {
    set covering {}
    if {[dict exists $coverage $element]} { set covering [dict get $coverage $element] }
    if {[llength $covering] != 1} { fail [string trim "$element is covered by [llength $covering] isolation strategies $covering"] ; continue }
    set strategy [lindex $covering 0]
    set masters [dict get $interface_cells $strategy]
    lassign [dict get $enables $strategy] signal expected
    set inst [$block findInst $element]
    set outputs 0
    set wrong {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set pin "$element/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail "$pin is unconnected" ; continue }
        set loads [loads_through_buffers $net]
        if {$loads eq {}} { fail "$pin drives nothing" ; continue }
        foreach entry $loads {
            lassign $entry load parity
            if {[$load getObjectType] eq "dbBTerm"} { fail "$pin reaches the port [$load getName] unclamped" ; continue }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {$master ni $masters} { fail "$pin reaches [plain [$cell getName]] ($master), no clamp of $strategy" ; continue }
            if {$parity} { fail "$pin reaches [plain [$cell getName]] inverted" ; continue }
            foreach other [$cell getITerms] {
                if {![$other isInputSignal] || $other eq $load} continue
                set source "NULL"
                if {[$other getNet] ne "NULL"} { set source [driver_through_buffers [$other getNet]] }
                if {$source ne $expected} {
                    set name [expr {$source eq "NULL" ? "nothing" : [plain [$source getName]]}]
                    dict lappend wrong $name [plain [$cell getName]]
                }
            }
            dict lappend clamped $strategy [$cell getName]
        }
    }
    if {$outputs == 0} { fail "$element has no output" }
    dict for {name cells} $wrong {
        fail "$strategy: [llength $cells] clamps of $element take their enable from $name, not from $signal, for example [lindex $cells 0]"
    }
}

# summary
set total 0
dict for {strategy options} $strategies {
    set count 0
    if {[dict exists $clamped $strategy]} { set count [llength [lsort -unique [dict get $clamped $strategy]]] }
    incr total $count
    lassign [dict get $enables $strategy] signal source
    set elements [expr {[dict exists $options -elements] ? [dict get $options -elements] : "PD_SW"}]
    set driver_name [expr {$source eq "NULL" ? "no driver" : [plain [$source getName]]}]
    puts "upf: $strategy on $elements: $count clamp cells, enable $signal (driven by $driver_name)"
}
puts "upf: $total clamp cells on the outputs of [llength $switched] switched tiles"
if {$failures ne {}} {
    puts "upf: failed ([llength $failures] failures)"
    exit 1
}
puts "upf: passed"
exit 0
