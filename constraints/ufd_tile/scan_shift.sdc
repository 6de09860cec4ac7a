set period 10000

# test clock on the core clock pin
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift with every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port at a fifth of the test clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester_share [expr {0.2 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $tester_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $tester_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
