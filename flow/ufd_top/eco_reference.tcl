# The reference of the equivalence check after the metal-only change: the
# resynthesised top, flat as the layout's netlist is, with each register
# that the change holds in a spare flip-flop under that flip-flop's name, so
# that the check pairs them. Nothing else is changed.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_patch.tcl

read_verilog [flow_setting ECO_SYNTH build/ufd_top/synth.v]
link_design ufd_top
set block [ord::get_db_block]

foreach {register spare} $eco_register_names {
    set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
    if {$inst eq "NULL"} { error "no register $register in the synthesised netlist" }
    if {![$inst rename $spare]} { error "$register cannot take the name $spare" }
}
write_verilog $::build_dir/reference.v
