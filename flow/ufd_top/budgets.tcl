# Each tile's constraints leave the top 60% of the period on every signal
# port, counted from the mean clock arrival at the tile's registers. The
# flow's repairs hold the top's legs to that share, with the tile taken to
# use all of its own, so that a tile which meets its constraints cannot fail
# the chip. The sign-off times the tiles by their views instead, so these
# delays are the flow's alone and stand in no constraint file.
source $::tile_dir/ufd_tile_insertion_ss.tcl
set budget_period [get_property [get_clocks clk] period]
set budget_share [expr {0.6 * $budget_period}]
set budget_margin 20.0
set budget_uncertainty 35.0

foreach tile [get_cells -filter "ref_name == ufd_tile" *] {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $tile] {
        set port [get_property $pin lib_pin_name]
        if {[string match {clk} $port] || [string match {scan_*} $port] || $port in {test_mode}
                || [string match {tile_id*} $port]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }

    # Before the tree the tile's registers and the top's stand at the ideal
    # edge; after it they count from the tile's clock pin and its insertion.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set reference [list -clock clk -reference_pin [get_pins -of_objects $tile -filter "lib_pin_name == clk"]]
        set insertion $::tile_insertion_ps
    } else {
        set reference [list -clock clk]
        set insertion 0.0
    }
    set_input_delay {*}$reference -max [expr {$insertion + $budget_period - $budget_share + $budget_margin}] $outputs
    set_output_delay {*}$reference -max \
        [expr {$budget_period - $budget_uncertainty - $budget_share - $insertion + $budget_margin}] $inputs
}
