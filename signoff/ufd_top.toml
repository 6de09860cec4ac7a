include = "signoff/ufd_top.limits.toml"
design = "designs/ufd_top.json"
patience = 3

[files]
synth = "build/ufd_top/synth.v"
def = "build/ufd_top/final.def"
gds = "build/ufd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ufd_top/func.sdc"]

[[mode]]
name = "func_swoff"
sdc = ["constraints/ufd_top/func.sdc", "constraints/ufd_top/func_swoff.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ufd_top/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ufd_top/func.sdc", "constraints/ufd_top/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "ufd_tile"
lef = "build/ufd_tile/ufd_tile.lef"
gds = "build/ufd_tile/final.gds"
lib = { slow = "build/ufd_tile/ufd_tile_ss.lib", typical = "build/ufd_tile/ufd_tile_tt.lib", fast = "build/ufd_tile/ufd_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, so the RTL ties their scan outputs low"
