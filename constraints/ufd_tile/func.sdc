set period 1000

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Every tile port meets a register of the spine stage or of the round
# controller in the top, so 60% of the period lies outside the tile and
# 40% inside it, both counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_share [expr {0.6 * $period}]

# control, syndrome and merge answers from the top
set control_in [get_ports {rst_n tile_id[*] ctl_* syn_* mrg_i_* mrg_o_ready cor_ready}]
set_input_delay {*}$outside -max $spine_share $control_in
set_input_delay {*}$outside -min 0 $control_in

# status, merge requests and corrections to the top
set control_out [get_ports {sts_* mrg_o_valid mrg_o_type[*] mrg_o_data[*] cor_valid cor_data[*] cor_east[*] cor_time[*] cor_stamp[*]}]
set_output_delay {*}$outside -max $spine_share $control_out
set_output_delay {*}$outside -min 0 $control_out

# halo links through the spine stage
set halo_in [get_ports {halo_*_i_valid halo_*_i_data[*] halo_*_i_stamp[*] halo_*_o_ready}]
set_input_delay {*}$outside -max $spine_share $halo_in
set_input_delay {*}$outside -min 0 $halo_in
set halo_out [get_ports {halo_*_o_valid halo_*_o_data[*] halo_*_o_stamp[*] halo_*_i_ready}]
set_output_delay {*}$outside -max $spine_share $halo_out
set_output_delay {*}$outside -min 0 $halo_out

# scan pins, timed as ordinary ports while shift is off
set scan_in_ports [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $spine_share $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $spine_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
