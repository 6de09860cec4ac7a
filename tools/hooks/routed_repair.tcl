# The router's own repair on extracted wires: each round is routed and
# extracted again, and a round that makes timing worse is taken back. The
# route stage may set a wider setup margin and options of its design repair.
if {![info exists ::routed_setup_margin]} { set ::routed_setup_margin 5 }
if {![info exists ::routed_design_args]} { set ::routed_design_args {} }
set options [list -setup_margin $::routed_setup_margin -hold_margin 5 \
    -extract_args "-ext_model_file $::kit_dir/rcx_patterns.rules"]
if {[llength $::routed_design_args]} { lappend options -design_args $::routed_design_args }
repair_routed_timing {*}$options
