# Metal-only change on release 1.2's routed top: spare cells take the
# function of eco_patch.tcl, and only the nets that it touches are routed
# again. No cell is added, moved, resized or removed, fill included.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_patch.tcl

set ::clock_tree_built 1
read_db [flow_setting ECO_START build/base-1.2/build/ufd_top/final.odb]
read_sdc $::sdc_file
kit_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the start" }
    return $net
}

# the database keeps the netlist's escapes before bus brackets
proc find_inst {block name} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "no instance $name in the start" }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [string map {\\ {}} [[$iterm getInst] getName]] }
    }
    return ""
}

# nets of the start, each checked against its driver
set nets [dict create]
foreach {name net_name driver} $eco_taps {
    set net [find_net $block $net_name]
    if {[driver_of $net] ne $driver} {
        error "$net_name is driven by [driver_of $net], not $driver: the start is not release 1.2"
    }
    dict set nets $name $net
}
foreach group {02 09} {
    dict set nets spare_${group}_high [find_net $block spare_${group}_high]
    dict set nets spare_${group}_low [find_net $block spare_${group}_low]
}
lassign $eco_register register_name register_pin register_net
set register [find_inst $block $register_name]
dict set nets $register_net [[$register findITerm $register_pin] getNet]

# new nets, named after the group of the spare that drives them
dict for {inst_name pins} $eco_cells {
    set group [join [lrange [split $inst_name _] 0 1] _]
    if {[dict exists $pins Y]} {
        set name [dict get $pins Y]
        set net_name ${group}_$name
        if {[$block findNet $net_name] ne "NULL"} { error "net $net_name already exists" }
        dict set nets $name [odb::dbNet_create $block $net_name]
    }
}

global_route -start_incremental

# touched nets lose their wires: every net that gains or loses a pin
set touched [dict create]
proc rewire {iterm net} {
    upvar touched touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch false
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch false
    $iterm connect $net
    $net setDoNotTouch $held
    dict set touched [$net getName] $net
}

dict for {inst_name pins} $eco_cells {
    set inst [find_inst $block $inst_name]
    if {![$inst isDoNotTouch] && ![string match spare_* $inst_name]} { error "$inst_name is not a spare" }
    $inst setDoNotTouch false
    dict for {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
        rewire $iterm [dict get $nets $name]
    }
    $inst setDoNotTouch true
}
foreach {inst_name pin name} $eco_moved_loads {
    set iterm [[find_inst $block $inst_name] findITerm $pin]
    set old [[$iterm getNet] getName]
    if {$old ni [list [[dict get $nets read_0] getName] [[dict get $nets read_16] getName]]} {
        error "$inst_name/$pin is on $old, not on a read net of the patch"
    }
    rewire $iterm [dict get $nets $name]
}

set channel [open $::build_dir/spares_used.txt w]
puts $channel [join [dict keys $eco_cells] \n]
close $channel

set channel [open $::build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $channel "$name [llength [$net getITerms]]"
}
close $channel
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::build_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
global_connect
check_placement

extract_stage eco
report_stage eco
save_stage final
write_gds -tech $::kit_dir/KLayout/asap7.lyt \
    -cells [concat [lmap flavor {R L SL} { string cat $::kit_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }] \
        $::tile_dir/final.gds] \
    -blocks ufd_tile -allow_empty {fakeram_256x128} \
    $::build_dir/final.gds
