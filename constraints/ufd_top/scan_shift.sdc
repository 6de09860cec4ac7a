set period 10000

# every clock at the tester's shift rate, still mutually asynchronous
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
create_clock -name tck -period $period [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift with every clock gate open and the clamps under the TAP bit
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation, with the SRAM's typical-only view at 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Chains stay inside one clock domain, and the few functional paths between
# the domains keep their bound of one core period as in the other modes.
set max_crossing 1000
foreach {from to} {hclk clk clk hclk tck clk clk tck} {
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# CLAMP_TEST_RELEASE is written through the TAP before shifting starts and
# holds through it, so its path through the clamps to the switched row's
# scan outputs never carries a change during shift.
set_false_path -from [get_clocks tck] -to [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# asynchronous resets, bounded likewise
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports {rst_n hresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]

# every port at a fifth of the test clock, on the clock of its logic
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]
set at_tck [at_mean_arrival tck]
set tester_share [expr {0.2 * $period}]
set hclk_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[18]}]
set hclk_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq scan_out[18]}]
set tck_in [get_ports {tms tdi scan_in[19]}]
set tck_out [get_ports {tdo scan_out[19]}]
set clk_in [get_ports {syn_valid syn_data[*] cor_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set clk_out [get_ports {syn_ready cor_valid cor_data[*] cor_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
foreach {at ports} [list $at_clk $clk_in $at_hclk $hclk_in $at_tck $tck_in] {
    set_input_delay {*}$at -max $tester_share $ports
    set_input_delay {*}$at -min 0 $ports
}
foreach {at ports} [list $at_clk $clk_out $at_hclk $hclk_out $at_tck $tck_out] {
    set_output_delay {*}$at -max $tester_share $ports
    set_output_delay {*}$at -min 0 $ports
}
