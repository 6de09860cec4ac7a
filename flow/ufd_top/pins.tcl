# Syndrome ingress on the west edge and correction egress on the east edge,
# both on M6 above the SRAMs, each over the core's height from south to north.
set core [$block getCoreArea]
place_edge_pins $block west M6 [expand_ports $block {syn_valid syn_ready syn_data}] [$core yMin] [$core yMax]
place_edge_pins $block east M6 [expand_ports $block {cor_valid cor_ready cor_last cor_data}] [$core yMin] [$core yMax]

# The register port and the test pins on the south edge under the west end,
# where the AHB slave, the TAP and the memory test sit.
set south_order {
    hclk hresetn ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_haddr ahb_hwdata
    ahb_hreadyout ahb_hresp ahb_hrdata ahb_irq
    tck trst_n tms tdi tdo
    scan_en test_mode scan_in scan_out
}
set west_end_edge [expr {[$core xMin] + int(round($west_end * $dbu))}]
place_edge_pins $block south M5 [expand_ports $block $south_order] [$core xMin] $west_end_edge

# The core clock and reset enter at the die's centre, under the channel
# between the lower row's middle slots, which leads them to the spine.
set middle_west [[[$block findInst [lindex $lower_row 1]] getBBox] xMax]
set middle_east [[[$block findInst [lindex $lower_row 2]] getBBox] xMin]
place_edge_pins $block south M5 {clk rst_n} $middle_west $middle_east
lappend south_order clk rst_n

set placed [llength [expand_ports $block {syn_valid syn_ready syn_data cor_valid cor_ready cor_last cor_data}]]
incr placed [llength [expand_ports $block $south_order]]
set signal_ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {$placed != [llength $signal_ports]} { error "pins placed for $placed of [llength $signal_ports] ports" }
