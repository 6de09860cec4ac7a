include = ["signoff/ufd_top.limits.toml", "flow/ufd_top/bumps.toml"]
design = "designs/ufd_top.json"
patience = 3

# a trial layout is judged from its own folder with -D top_build=FOLDER
[vars]
top_build = "build/ufd_top"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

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

# The spare cells (instances spare_*, nets spare_*_low and spare_*_high; doc/physical.rst, section
# Spare cells) come from the flow after global placement. Their gates drive nothing and their flip-flops
# feed only the next scan input, which scan_en = 0 deselects, so structure, equiv and rtl pass on them
# with no entry here.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, so the RTL ties their scan outputs low"

# AHB-Lite inputs that a word-wide register slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[16]",
    "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
    "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
    "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only address bits 11 to 2 are decoded, bursts are served beat by beat, NONSEQ and SEQ are served alike, protection is not checked, and no writable register field lies above bit 15 (doc/interface.rst, register map)"

# register link between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.irq_level"]
reason = "four-phase request and acknowledge of the register link, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_addr", "u_regs.bus_write", "u_regs.bus_word", "u_regs.bus_wdata"]
reason = "hclk flip-flops without reset, written at least a cycle before the request rises and held until the next transfer's address phase, which comes before the previous acknowledge has fallen when one transfer follows another at once; clk copies them only while request_sync is 1 with its acknowledge at 0"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "written in clk before the acknowledge rises and held until the request falls; hclk takes them only on the synchronized acknowledge"

# memory test between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_control[0]", "u_tap.mbist_control[1]", "u_tap.mbist_control[2]"]
reason = "START and the two SRAM selects of MBIST_CTRL, each through a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done", "u_mbist.fail_clog", "u_mbist.fail_rbuf", "u_mbist.pass_clog", "u_mbist.pass_rbuf"]
gated_by = ["u_tap.state"]
reason = "BIST status bits, each through a two-flop synchronizer in tck that Test-Logic-Reset clears; software reads them only after DONE"

[[crossing]]
scheme = "static"
from = ["u_tap.mbist_control[3]"]
reason = "CLAMP_TEST_RELEASE acts only while test_mode is 1, and is written through the TAP before scan starts and held through it"

# test pins
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.mbist_control", "u_tap.state", "u_tap.tdo"]
reason = "the TAP resets asynchronously on trst_n, which rises with tms high (doc/integration.rst); every TAP flip-flop's next state in Test-Logic-Reset with tms high equals its reset value, so a release close to a tck edge changes nothing"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "scan data, taken inside a tile only while scan_en is 1; the functional modes hold scan_en at 0, and scan_shift times these paths"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first"]
reason = "rst_n enters the core reset synchronizer (a ufd_sync) as data, so both its assertion and its release take hold at the third rising edge of clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_hreset_sync.first"]
reason = "hresetn enters the slave's reset synchronizer (a ufd_sync) as data, so both its assertion and its release take hold at the third rising edge of hclk"

# release 1.1: dense-workload power at TT after clock gating (53.4 mW in release 1.0)
[[goal]]
figure = "power_mw"
max = 45.0

# release 1.3: the 1.0 GHz speed grade (period 1,000 ps), which the sdc
# check's floor of 1,111.1 ps would not hold the constraints to
[[goal]]
figure = "period_ns"
max = 1.0

# Standard-cell area of the top's layout, rounded up by 1%. Release 1.4 set it
# at 6,704 um2 once the repairs kept to the limits (8,102.8 um2 in release
# 1.3). Release 1.7's link queues and walk rule add 675.8 um2 of synthesized
# cells, almost all the queues' second entries, and its layout reaches
# 7,232.0 um2 with the repair buffers still held by their own target.
[[goal]]
figure = "cell_area_um2"
max = 7305.0

# STATUS.ROW_READY and EVENTS (Interface of the longspur-ufd decoder, Register map)
[[extra_bench]]
top = "ufd_events_tb"
files = ["tb/ufd_ahb_master.sv", "tests/regs/ufd_events_tb.sv"]
timescale = "1ns/1ps"

# writes of CLEAR, DIST and ROW_ACTIVE against every phase of a flush (Interface of the longspur-ufd decoder,
# Requests that meet)
[[extra_bench]]
top = "ufd_flush_race_tb"
files = ["tb/ufd_case_pkg.sv", "tb/ufd_ahb_master.sv", "tb/ufd_syndrome_source.sv", "tb/ufd_correction_checker.sv",
    "tests/flush/ufd_flush_race_tb.sv"]
timescale = "1ns/1ps"

# dense rounds at distance 15 within the round budget of 900 cycles (Plan of the longspur-ufd decoder,
# Round cycle budget)
[[extra_bench]]
top = "ufd_dense_late_tb"
files = ["tb/ufd_case_pkg.sv", "tb/ufd_ahb_master.sv", "tb/ufd_syndrome_source.sv", "tb/ufd_correction_checker.sv",
    "tests/rounds/ufd_dense_late_tb.sv"]
timescale = "1ns/1ps"

# register writes abandoned by hresetn in every phase of clk against hclk (Interface of the longspur-ufd decoder,
# Resets); the copy of the held transfer is watched in the make target alone, which binds a monitor into the slave
[[extra_bench]]
top = "ufd_link_reset_tb"
files = ["tb/ufd_ahb_master.sv", "tests/regs/ufd_link_reset_tb.sv"]
timescale = "1ns/1ps"

# a syndrome beat offered around the acceptance of a BIST start (Interface of the longspur-ufd decoder, Memory BIST)
[[extra_bench]]
top = "ufd_bist_start_tb"
files = ["tb/ufd_case_pkg.sv", "tb/ufd_ahb_master.sv", "tb/ufd_tap_driver.sv", "tb/ufd_syndrome_source.sv",
    "tb/ufd_correction_checker.sv", "tests/bist/ufd_bist_start_tb.sv"]
timescale = "1ns/1ps"

# core resets that take hold around the end of a step with OVERFLOW, every step late (Interface of the longspur-ufd
# decoder, Resets)
[[extra_bench]]
top = "ufd_event_reset_tb"
files = ["tb/ufd_case_pkg.sv", "tb/ufd_ahb_master.sv", "tb/ufd_syndrome_source.sv", "tb/ufd_correction_checker.sv",
    "tests/regs/ufd_event_reset_tb.sv"]
timescale = "1ns/1ps"
