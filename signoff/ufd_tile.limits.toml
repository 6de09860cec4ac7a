# ufd_tile: the specification's limits for one decoder tile

kind = "block"
kit = "asap7"

# ceiling at twice the planned 26,000 instances of one tile
cells = 52000

[limits]
# The rail limit is 3% static drop at 1.25 times the dense workload's power.
# Static drop scales with power, so that is 2.4% at the workload's own power,
# of which 0.4% is allotted inside the tile and 2.0% to the top's grid.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the 2:1 tile at 52% utilization measures
# 119.7 x 61.3 um, with 1% for small changes.
[[goal]]
figure = "die_area_um2"
max = 7410.0
