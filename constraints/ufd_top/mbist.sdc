# While the memory test owns both SRAMs the collars' select registers stay
# set, so the macros' inputs are timed from the test engine alone.
set_case_analysis 0 [get_pins -of_objects [get_cells {u_rbuf_collar/select_q* u_clog_collar/select_q*}] -filter "direction == output"]
