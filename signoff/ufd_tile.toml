include = "signoff/ufd_tile.limits.toml"
design = "designs/ufd_tile.json"

[files]
synth = "build/ufd_tile/synth.v"
def = "build/ufd_tile/final.def"
gds = "build/ufd_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ufd_tile/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ufd_tile/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties the scan outputs low"

# tile port budgets, derived from the spine's register stage in doc/plan.rst
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6667]
output_ns = [0.0, 0.6667]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
