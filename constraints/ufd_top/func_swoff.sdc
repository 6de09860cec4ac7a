# With VDD_SW off the clamp enable rests at zero, so every output of tiles 4
# to 7 reaches the always-on logic as a constant zero and none of their
# paths is timed.
set_case_analysis 0 [get_pins -hierarchical u_clamp/*/B]
