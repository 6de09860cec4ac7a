# ufd_top: the specification's limits for the decoder top level

kind = "block"
kit = "asap7"

# ceiling at twice the planned 16,000 instances of the top's own logic
cells = 32000

[limits]
# The rail limit is 3% static drop at 1.25 times the dense workload's power.
# Static drop scales with power, so that is 2.4% at the workload's own power,
# of which 2.0% is allotted to the top's grid and 0.4% inside each tile.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each SRAM counts at 3 mW, added to what its Liberty states
macro_mw = { fakeram_256x128 = 3.0 }

[timing]
# longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 1.1111

[[timing.clock]]
name = ["clk"]
modes = ["func", "func_swoff", "mbist"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "func_swoff", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["tck"]
modes = ["func", "func_swoff", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The link block sits across the die: 500 ps on every input of the
# syndrome and correction interfaces, 555 ps on every output.
[[timing.port]]
name = ["syn_*", "cor_*"]
modes = ["func", "func_swoff", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "func_swoff", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# test pins: a fifth of the 10 ns test clock each way, in every mode
[[timing.port]]
name = ["scan_*", "test_mode", "tms", "tdi", "tdo"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every other port in scan shift, at the same share of the test clock
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_round_cycles"
max = 900
