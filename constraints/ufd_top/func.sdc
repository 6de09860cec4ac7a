set clk_period 1000
set hclk_period 2500
set tck_period 10000

# core clock, twice the digitizer clock
create_clock -name clk -period $clk_period [get_ports clk]

# register port clock, asynchronous to clk
create_clock -name hclk -period $hclk_period [get_ports hclk]

# test access port clock, asynchronous to both
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan held off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is timed at 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# The register requests and acknowledges cross between hclk and clk by
# two-flop synchronizers. The request's address and data are held from a
# cycle before the request rises until the next transfer's address phase,
# and the response from before the acknowledge rises until the request
# falls, so every path between the two clocks is bounded at one core period
# instead of being timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The TAP's memory-test control reaches clk, and the test status reaches
# tck, through two-flop synchronizers: bounded likewise.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The resets are asynchronous at the pins: rst_n and hresetn enter their
# synchronizers, trst_n the TAP's asynchronous-reset flip-flops. Each path
# from them is bounded at one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]

# port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]
set at_tck [at_mean_arrival tck]

# syndrome ingress, with the link block across the die
set_input_delay {*}$at_clk -max 500 [get_ports {syn_valid syn_data[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {syn_valid syn_data[*]}]
set_output_delay {*}$at_clk -max 555 [get_ports syn_ready]
set_output_delay {*}$at_clk -min 0 [get_ports syn_ready]

# correction egress
set_input_delay {*}$at_clk -max 500 [get_ports cor_ready]
set_input_delay {*}$at_clk -min 0 [get_ports cor_ready]
set_output_delay {*}$at_clk -max 555 [get_ports {cor_valid cor_data[*] cor_last}]
set_output_delay {*}$at_clk -min 0 [get_ports {cor_valid cor_data[*] cor_last}]

# AHB-Lite register port
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$at_hclk -max 1000 $ahb_in
set_input_delay {*}$at_hclk -min 0 $ahb_in
set_output_delay {*}$at_hclk -max 1000 $ahb_out
set_output_delay {*}$at_hclk -min 0 $ahb_out

# test access port; tdo leaves on the falling edge
set_input_delay {*}$at_tck -max 2000 [get_ports {tms tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {tms tdi}]
set_output_delay {*}$at_tck -max 2000 [get_ports tdo]
set_output_delay {*}$at_tck -min 0 [get_ports tdo]

# scan pins, each on the clock of its chain: chains 0 to 17 on clk, 18 on
# hclk, 19 on tck
set clk_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$at_clk -max 2000 $clk_scan_in
set_input_delay {*}$at_clk -min 0 $clk_scan_in
set_output_delay {*}$at_clk -max 2000 $clk_scan_out
set_output_delay {*}$at_clk -min 0 $clk_scan_out
set_input_delay {*}$at_hclk -max 2000 [get_ports {scan_in[18]}]
set_input_delay {*}$at_hclk -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$at_hclk -max 2000 [get_ports {scan_out[18]}]
set_output_delay {*}$at_hclk -min 0 [get_ports {scan_out[18]}]
set_input_delay {*}$at_tck -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$at_tck -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$at_tck -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$at_tck -min 0 [get_ports {scan_out[19]}]

# With scan_en held low every scan flip-flop takes D, so no register loads
# from a scan input in this mode; the shift mode times these paths. Hold
# stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
