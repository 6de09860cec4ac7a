include = "signoff/ufd_tile.limits.toml"
design = "designs/ufd_tile.json"

# a trial layout is judged from its own folder with -D tile_build=FOLDER
[vars]
tile_build = "build/ufd_tile"

[files]
synth = "$tile_build/synth.v"
def = "$tile_build/final.def"
gds = "$tile_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ufd_tile/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ufd_tile/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The spare cells (instances spare_*, nets spare_*_low and spare_*_high; doc/physical.rst, section
# Spare cells) come from the flow after global placement. Their gates drive nothing and their flip-flops
# feed only the next scan input, which scan_en = 0 deselects, so structure, equiv and rtl pass on them
# with no entry here. A metal-only fix on this layout lists "spare*" under the frozen check's except.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties the scan outputs low"

# tile port budgets, derived from the spine's register stage in doc/plan.rst
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# halo fields that the receiving side has no use for (doc/interface.rst, Halo beat)
[[allow]]
what = "unread_input"
names = ["halo_e_i_data[2]", "halo_e_i_data[3]", "halo_e_i_data[4]", "halo_e_i_data[5]", "halo_e_i_data[6]",
    "halo_e_i_data[7]", "halo_e_i_data[8]", "halo_e_i_data[9]", "halo_e_i_data[11]", "halo_e_i_data[14]",
    "halo_e_i_data[15]", "halo_e_i_data[16]", "halo_e_i_data[17]", "halo_e_i_data[18]", "halo_e_i_data[19]",
    "halo_e_i_data[20]", "halo_e_i_data[21]", "halo_e_i_data[23]", "halo_e_i_data[26]", "halo_e_i_data[27]",
    "halo_e_i_data[28]", "halo_e_i_data[29]", "halo_e_i_data[30]", "halo_e_i_data[31]", "halo_e_i_data[32]",
    "halo_e_i_data[33]", "halo_e_i_data[35]", "halo_e_i_data[38]", "halo_e_i_data[39]", "halo_e_i_data[40]",
    "halo_e_i_data[41]", "halo_e_i_data[42]", "halo_e_i_data[43]", "halo_e_i_data[44]", "halo_e_i_data[45]",
    "halo_e_i_data[47]", "halo_s_i_data[2]", "halo_s_i_data[3]", "halo_s_i_data[4]", "halo_s_i_data[5]",
    "halo_s_i_data[6]", "halo_s_i_data[7]", "halo_s_i_data[8]", "halo_s_i_data[9]", "halo_s_i_data[11]",
    "halo_s_i_data[14]", "halo_s_i_data[15]", "halo_s_i_data[16]", "halo_s_i_data[17]", "halo_s_i_data[18]",
    "halo_s_i_data[19]", "halo_s_i_data[20]", "halo_s_i_data[21]", "halo_s_i_data[23]", "halo_s_i_data[26]",
    "halo_s_i_data[27]", "halo_s_i_data[28]", "halo_s_i_data[29]", "halo_s_i_data[30]", "halo_s_i_data[31]",
    "halo_s_i_data[32]", "halo_s_i_data[33]", "halo_s_i_data[35]", "halo_s_i_data[38]", "halo_s_i_data[39]",
    "halo_s_i_data[40]", "halo_s_i_data[41]", "halo_s_i_data[42]", "halo_s_i_data[43]", "halo_s_i_data[44]",
    "halo_s_i_data[45]", "halo_s_i_data[47]"]
reason = "unions across the east and south edges are reported by the neighbour, so the slot and slotted fields from those sides are not read, and bit 11 of every field is 0"

[[allow]]
what = "unread_input"
names = ["halo_n_i_data[6]", "halo_n_i_data[7]", "halo_n_i_data[8]", "halo_n_i_data[11]", "halo_n_i_data[18]",
    "halo_n_i_data[19]", "halo_n_i_data[20]", "halo_n_i_data[23]", "halo_n_i_data[30]", "halo_n_i_data[31]",
    "halo_n_i_data[32]", "halo_n_i_data[35]", "halo_n_i_data[42]", "halo_n_i_data[43]", "halo_n_i_data[44]",
    "halo_n_i_data[47]", "halo_w_i_data[6]", "halo_w_i_data[7]", "halo_w_i_data[8]", "halo_w_i_data[11]",
    "halo_w_i_data[18]", "halo_w_i_data[19]", "halo_w_i_data[20]", "halo_w_i_data[23]", "halo_w_i_data[30]",
    "halo_w_i_data[31]", "halo_w_i_data[32]", "halo_w_i_data[35]", "halo_w_i_data[42]", "halo_w_i_data[43]",
    "halo_w_i_data[44]", "halo_w_i_data[47]"]
reason = "a west or north neighbour's slot is stored as its local slot, since its tile number follows from the side, and bit 11 of every field is 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take scan_en, so no logic inside the tile depends on test_mode, which the top drives for its clamps"

# release 1.1: dense-workload power at TT after clock gating (4.41 mW in release 1.0)
[[goal]]
figure = "power_mw"
max = 3.30

# release 1.3: the 1.0 GHz speed grade (period 1,000 ps), which the sdc
# check's floor of 1,111.1 ps would not hold the constraints to
[[goal]]
figure = "period_ns"
max = 1.0
