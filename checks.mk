include tools/checks.mk

CHECK_BUILD := build/checks
comma := ,

# Inputs made by the flow are not prerequisites, so that a check never starts
# a build; a check whose inputs are missing fails.
check_inputs = @for input in $(1); do test -f $$input || { echo "cannot run: $$input is missing"; exit 1; }; done

# final netlists and layouts of both levels
CHECK_TILE_STAGE ?= final
CHECK_TOP_STAGE ?= final
CHECK_TILE_NETLIST ?= build/ufd_tile/$(CHECK_TILE_STAGE).v
CHECK_TOP_DIR ?= $(TOP_FINAL)
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).v
CHECK_TILE_DEF ?= build/ufd_tile/$(CHECK_TILE_STAGE).def
CHECK_TOP_DEF ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).def
CHECK_UPF_NETLIST ?= build/ufd_top/synth.v
CHECK_TILE_LEF ?= build/ufd_tile/ufd_tile.lef

# sources of the four-state runs
CHECK_RTL = rtl/ufd_pkg.sv $(filter-out rtl/ufd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_GATES = rtl/ufd_pkg.sv $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
CHECK_SRAM = sim/fakeram_256x128.v
CHECK_STUCK_SRAM = tests/cases/checks/fakeram_256x128_stuck.v
CHECK_BENCH_PARTS = tb/ufd_ahb_master.sv tb/ufd_tap_driver.sv
CHECK_CASE_PARTS = tb/ufd_case_pkg.sv tb/ufd_syndrome_source.sv tb/ufd_correction_checker.sv
CHECK_SWOFF_BENCH = $(CHECK_BENCH_PARTS) $(CHECK_CASE_PARTS) tests/xprop/ufd_switched_outputs.sv tests/xprop/ufd_flop_watch.sv \
	tests/xprop/ufd_sram_start.sv tests/xprop/ufd_swoff_tb.sv

.PHONY: checks checks-fail check-upf check-upf-fails check-slvt check-slvt-fails check-ir-split check-ir-split-fails
.PHONY: check-xprop check-xprop-fails check-swoff-rtl check-swoff check-swoff-fails check-swoff-clocked
.PHONY: check-swoff-clocked-fails check-bist-rtl check-bist
.PHONY: check-bist-fails check-scan check-scan-fails check-clocks check-clocks-fails check-arbiter-fails

checks: check-upf check-slvt check-clocks check-xprop check-swoff check-swoff-clocked check-bist check-scan check-ir-split \
	check-register-states check-gating check-events check-events-synth check-events-final check-budgets check-views \
	check-flush-race check-flush-race-synth check-flush-race-final check-link-reset check-bist-start check-bist-start-synth \
	check-bist-start-final check-dense-late check-dense-late-synth check-dense-late-final check-merge-order \
	check-exchange-reset check-event-reset check-event-reset-synth check-event-reset-final
checks-fail: check-upf-fails check-slvt-fails check-clocks-fails check-arbiter-fails check-xprop-fails check-swoff-fails check-swoff-clocked-fails \
	check-bist-fails check-scan-fails check-ir-split-fails check-register-states-fails check-gating-fails \
	check-events-fails check-budgets-fails check-views-fails check-flush-race-fails check-dense-late-fails \
	check-link-reset-fails check-bist-start-fails check-merge-order-fails check-exchange-reset-fails check-event-reset-fails

# Power intent, on the synthesized top and then on its final netlist. The
# final netlist is flat, so its run finds each isolation signal through the
# net names that the synthesized netlist's run records.
UPF_HANDOFF = upf/ufd_top.upf
upf_derive = tclsh scripts/derive_upf.tcl $(1) $(CHECK_BUILD)/upf/$(2).openroad.upf
upf_check = UPF_FILE=$(1) UPF_DERIVED=$(CHECK_BUILD)/upf/$(2).openroad.upf UPF_NETLIST=$(3) UPF_TILE_LEF=$(CHECK_TILE_LEF) $(4) \
	openroad -no_init -exit scripts/check_upf.tcl > $(CHECK_BUILD)/upf/$(5).log 2>&1

check-upf:
	$(call check_inputs,$(UPF_HANDOFF) $(CHECK_UPF_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_LEF))
	@mkdir -p $(CHECK_BUILD)/upf
	$(call upf_derive,$(UPF_HANDOFF),ufd_top)
	$(call upf_check,$(UPF_HANDOFF),ufd_top,$(CHECK_UPF_NETLIST),UPF_SIGNALS_OUT=$(CHECK_BUILD)/upf/signals.txt,check) \
		|| (grep -E 'FAIL|ERROR' $(CHECK_BUILD)/upf/check.log; exit 1)
	@grep '^upf:' $(CHECK_BUILD)/upf/check.log
	$(call upf_check,$(UPF_HANDOFF),ufd_top,$(CHECK_TOP_NETLIST),UPF_SIGNALS_IN=$(CHECK_BUILD)/upf/signals.txt,final) \
		|| (grep -E 'FAIL|ERROR' $(CHECK_BUILD)/upf/final.log; exit 1)
	@grep '^upf:' $(CHECK_BUILD)/upf/final.log

# a copy whose switched domain names a tile that does not exist, and a copy
# whose strategy for u_tile_7 names the enable of u_tile_6, on both netlists
check-upf-fails:
	$(call check_inputs,$(UPF_HANDOFF) $(CHECK_UPF_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_LEF))
	@mkdir -p $(CHECK_BUILD)/upf
	sed '/create_power_domain PD_SW/s/u_tile_7}/u_tile_9}/' $(UPF_HANDOFF) > $(CHECK_BUILD)/upf/bad.upf
	! cmp -s $(UPF_HANDOFF) $(CHECK_BUILD)/upf/bad.upf
	$(call upf_derive,$(CHECK_BUILD)/upf/bad.upf,bad)
	! $(call upf_check,$(CHECK_BUILD)/upf/bad.upf,bad,$(CHECK_UPF_NETLIST),,bad)
	grep 'FAIL PD_SW element u_tile_9 is no instance of the netlist' $(CHECK_BUILD)/upf/bad.log
	sed '/set_isolation iso_sw_7 /,/-isolation_signal/s/clamp_enable\[3\]/clamp_enable[2]/' $(UPF_HANDOFF) > $(CHECK_BUILD)/upf/bad_enable.upf
	! cmp -s $(UPF_HANDOFF) $(CHECK_BUILD)/upf/bad_enable.upf
	$(call upf_derive,$(CHECK_BUILD)/upf/bad_enable.upf,bad_enable)
	! $(call upf_check,$(CHECK_BUILD)/upf/bad_enable.upf,bad_enable,$(CHECK_UPF_NETLIST),UPF_SIGNALS_OUT=$(CHECK_BUILD)/upf/bad_signals.txt,bad_enable)
	grep 'FAIL iso_sw_7: 350 clamps of u_tile_7 take their enable from u_power/.*, not from u_power/clamp_enable\[2\]' \
		$(CHECK_BUILD)/upf/bad_enable.log
	! $(call upf_check,$(CHECK_BUILD)/upf/bad_enable.upf,bad_enable,$(CHECK_TOP_NETLIST),UPF_SIGNALS_IN=$(CHECK_BUILD)/upf/bad_signals.txt,bad_enable_final)
	grep 'FAIL iso_sw_7: 350 clamps of u_tile_7 take their enable from u_power/.*, not from u_power/clamp_enable\[2\]' \
		$(CHECK_BUILD)/upf/bad_enable_final.log

# SLVT share of each level
# the plan's SLVT ceilings (Speed grade of release 1.3), under the 32% limit
SLVT_TILE_CEILING ?= 15
SLVT_TOP_CEILING ?= 10
check-slvt:
	python3 scripts/slvt_share.py $(CHECK_TILE_DEF) --limit $(SLVT_TILE_CEILING)
	python3 scripts/slvt_share.py $(CHECK_TOP_DEF) --limit $(SLVT_TOP_CEILING)

# a netlist at 20% SLVT passes the specification's 32% and neither ceiling
check-slvt-fails:
	! python3 scripts/slvt_share.py tests/cases/checks/slvt_heavy.v
	python3 scripts/slvt_share.py tests/cases/checks/slvt_fifth.v
	! python3 scripts/slvt_share.py tests/cases/checks/slvt_fifth.v --limit $(SLVT_TILE_CEILING)
	! python3 scripts/slvt_share.py tests/cases/checks/slvt_fifth.v --limit $(SLVT_TOP_CEILING)
	! python3 scripts/slvt_share.py tests/cases/checks/slvt_truncated.v
	! python3 scripts/slvt_share.py $(CHECK_BUILD)/missing.def

# every limit of the tile's timing views within the tables that time it
.PHONY: check-views check-views-fails
CHECK_TILE_VIEWS = $(foreach corner,ss tt ff,build/ufd_tile/views/ufd_tile_$(corner).lib)
check-views:
	python3 scripts/check_views.py $(CHECK_TILE_VIEWS)

# a copy of the SS view whose ctl_valid allows 330 ps over tables that end at
# its old limit
VIEWS_FAILS = $(CHECK_BUILD)/views
check-views-fails:
	@mkdir -p $(VIEWS_FAILS)
	awk '/pin\("ctl_valid"\)/ { found = 1 } found && /max_transition/ { sub(/: [0-9.]+;/, ": 330.0;"); found = 0 } { print }' \
		build/ufd_tile/views/ufd_tile_ss.lib > $(VIEWS_FAILS)/ufd_tile_ss.lib
	! python3 scripts/check_views.py $(VIEWS_FAILS)/ufd_tile_ss.lib > $(VIEWS_FAILS)/run.log 2>&1
	grep 'ctl_valid: max_transition 330.000 ps over its tables' $(VIEWS_FAILS)/run.log
	! python3 scripts/check_views.py $(VIEWS_FAILS)/missing.lib

# static drop of both levels added up
check-ir-split:
	python3 scripts/ir_split.py --tile build/signoff/ufd_tile/report.json --top build/signoff/ufd_top/report.json

check-ir-split-fails:
	python3 scripts/ir_split.py --tile tests/cases/checks/ir_tile.json --top tests/cases/checks/ir_top.json
	! python3 scripts/ir_split.py --tile tests/cases/checks/ir_tile.json --top tests/cases/checks/ir_top_over.json
	! python3 scripts/ir_split.py --tile tests/cases/checks/ir_tile.json --top tests/cases/checks/ir_top_rail_missing.json
	! python3 scripts/ir_split.py --tile tests/cases/checks/ir_tile.json --top $(CHECK_BUILD)/missing.json

# clock insertion, skew and port-register window of both levels at each
# corner; the top counts each tile's own mean latency behind its clock pin.
# The top also lists the merge arbiter's registers by clock-gate depth, and
# its clock gates in ufd_top_<corner>_gates.rpt.
CLOCK_TILE_BUILD ?= build/ufd_tile
CLOCK_THREADS ?= 4
# largest spread of the arbiter's register clock arrivals at SS, in ps (design review, SG-2)
CLOCK_ARBITER_SPREAD_PS ?= 25
CLOCK_TILE_REPORTS = ufd_tile=$(CHECK_BUILD)/clocks/ufd_tile_%s.rpt
CLOCK_TOP_SETTINGS = TILE_BUILD=$(CLOCK_TILE_BUILD) CLOCK_ARBITER=u_merge
clock_tree = FLOW_BUILD=$(if $(filter ufd_top,$(1)),$(TOP_FINAL),$(CLOCK_TILE_BUILD)) FLOW_THREADS=$(CLOCK_THREADS) \
	CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_REPORT=$(CHECK_BUILD)/clocks/$(3).rpt $(4) $(LAYOUT) -exit scripts/clock_tree.tcl \
	> $(CHECK_BUILD)/clocks/$(3).log 2>&1

check-clocks:
	$(call check_inputs,$(CLOCK_TILE_BUILD)/final.odb $(TOP_FINAL)/final.odb)
	@mkdir -p $(CHECK_BUILD)/clocks
	$(call clock_tree,ufd_tile,ss,ufd_tile_ss)
	$(call clock_tree,ufd_tile,ff,ufd_tile_ff)
	status=0; \
	$(call clock_tree,ufd_top,ss,ufd_top_ss,$(CLOCK_TOP_SETTINGS) CLOCK_BLOCK_REPORTS=$(CLOCK_TILE_REPORTS) \
		CLOCK_ARBITER_SPREAD_PS=$(CLOCK_ARBITER_SPREAD_PS)) || status=1; \
	$(call clock_tree,ufd_top,ff,ufd_top_ff,$(CLOCK_TOP_SETTINGS) CLOCK_BLOCK_REPORTS=$(CLOCK_TILE_REPORTS) \
		CLOCK_ARBITER_SPREAD_PS=) || status=1; \
	cat $(foreach level,ufd_tile ufd_top,$(foreach corner,ss ff,$(CHECK_BUILD)/clocks/$(level)_$(corner).rpt)); \
	exit $$status

# the placed tile, whose clock is still one unbuffered net
check-clocks-fails:
	$(call check_inputs,$(CLOCK_TILE_BUILD)/place.odb)
	@mkdir -p $(CHECK_BUILD)/clocks
	! $(call clock_tree,ufd_tile,ss,unbuilt,CLOCK_DB=$(CLOCK_TILE_BUILD)/place.odb CLOCK_ESTIMATE=1)
	grep '^FAIL clk port registers' $(CHECK_BUILD)/clocks/unbuilt.rpt

# the final top held to an arbiter spread of 1 ps, which must be its only
# failure, and an arbiter name that matches no register
check-arbiter-fails:
	$(call check_inputs,$(CLOCK_TILE_BUILD)/final.odb $(TOP_FINAL)/final.odb)
	@mkdir -p $(CHECK_BUILD)/clocks
	$(call clock_tree,ufd_tile,ss,tile_ss_for_arbiter)
	! $(call clock_tree,ufd_top,ss,arbiter_tight,$(CLOCK_TOP_SETTINGS) CLOCK_ARBITER_SPREAD_PS=1 \
		CLOCK_BLOCK_REPORTS=ufd_tile=$(CHECK_BUILD)/clocks/tile_%s_for_arbiter.rpt)
	grep -E '^FAIL arbiter u_merge registers [1-9][0-9]* spread_ps [0-9.]+ bound_ps 1\.0$$' $(CHECK_BUILD)/clocks/arbiter_tight.rpt
	test "$$(grep -c '^FAIL' $(CHECK_BUILD)/clocks/arbiter_tight.rpt)" = 1
	! $(call clock_tree,ufd_top,ss,arbiter_absent,$(CLOCK_TOP_SETTINGS) CLOCK_ARBITER=u_no_arbiter \
		CLOCK_BLOCK_REPORTS=ufd_tile=$(CHECK_BUILD)/clocks/tile_%s_for_arbiter.rpt)
	grep '^FAIL arbiter u_no_arbiter: no register clock pin found' $(CHECK_BUILD)/clocks/arbiter_absent.rpt

# control outputs known after reset, on the RTL
check-xprop: $(CHECK_CELL_FILES)
	$(call run_four_state,$(CHECK_BUILD)/xprop/sim.log,ufd_xprop_tb,$(CHECK_RTL) $(CHECK_SRAM) $(CHECK_BENCH_PARTS) \
		tests/xprop/ufd_xprop_tb.sv,XPROP PASS)

# a copy of the RTL in which the tile's done flag has lost its reset
check-xprop-fails: $(CHECK_CELL_FILES)
	rm -rf $(CHECK_BUILD)/unreset && mkdir -p $(CHECK_BUILD)/unreset
	cp $(CHECK_RTL) $(CHECK_BUILD)/unreset/
	sed -i '0,/^ *sts_done <= 1.b0;$$/{//d}' $(CHECK_BUILD)/unreset/ufd_tile_ctrl.sv
	! cmp -s rtl/ufd_tile_ctrl.sv $(CHECK_BUILD)/unreset/ufd_tile_ctrl.sv
	$(call expect_four_state_failure,$(CHECK_BUILD)/unreset/sim.log,ufd_xprop_tb,$(CHECK_BUILD)/unreset/ufd_pkg.sv \
		$(filter-out $(CHECK_BUILD)/unreset/ufd_pkg.sv,$(addprefix $(CHECK_BUILD)/unreset/,$(notdir $(CHECK_RTL)))) \
		$(CHECK_SRAM) $(CHECK_BENCH_PARTS) tests/xprop/ufd_xprop_tb.sv,ERROR unknown: u_tile_[0-9] control outputs)

# the d = 9 workload with the switched row off and its outputs unknown
check-swoff-rtl: $(CHECK_CELL_FILES)
	$(call run_four_state,$(CHECK_BUILD)/swoff_rtl/sim.log,ufd_swoff_tb,$(CHECK_RTL) $(CHECK_SRAM) $(CHECK_SWOFF_BENCH) +rtl,SWOFF PASS,$(CHECK_RANDOM_START))

check-swoff: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))
	$(call run_four_state,$(CHECK_BUILD)/swoff/sim.log,ufd_swoff_tb,$(CHECK_GATES) $(CHECK_SRAM) $(CHECK_SWOFF_BENCH),SWOFF PASS,$(CHECK_RANDOM_START))

# the same netlists with every clamp cell turned into an OR gate, which
# passes the switched row's outputs while its enable is low
unclamped_top = sed -E -e '/^module ufd_clamp/,/^endmodule/s/AND2x2_ASAP7_75t_R/OR2x2_ASAP7_75t_R/' \
	-e 's/^( *)AND2x2_ASAP7_75t_R( +\\u_clamp)/\1OR2x2_ASAP7_75t_R\2/' $(CHECK_TOP_NETLIST) > $(1)

check-swoff-fails: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))
	@mkdir -p $(CHECK_BUILD)/unclamped
	$(call unclamped_top,$(CHECK_BUILD)/unclamped/top.v)
	! cmp -s $(CHECK_TOP_NETLIST) $(CHECK_BUILD)/unclamped/top.v
	$(call expect_four_state_failure,$(CHECK_BUILD)/unclamped/sim.log,ufd_swoff_tb,rtl/ufd_pkg.sv \
		$(CHECK_BUILD)/unclamped/top.v $(CHECK_TILE_NETLIST) $(CHECK_SRAM) $(CHECK_SWOFF_BENCH),ERROR unknown: flip-flop,$(CHECK_RANDOM_START))

# The d = 9 run of check-swoff carried on until every always-on flip-flop has
# been clocked after the resets: rounds from the model that fill every slot of
# the lower row, every register, and the memory test through the TAP.
SWOFF_CLOCKED_BUILD := $(CHECK_BUILD)/swoff_clocked
SWOFF_CLOCKED_BENCH = $(CHECK_BENCH_PARTS) $(CHECK_CASE_PARTS) tests/xprop/ufd_switched_outputs.sv \
	tests/xprop/ufd_flop_watch.sv tests/xprop/ufd_sram_start.sv tests/xprop/ufd_swoff_clocked_tb.sv \
	+cases=$(SWOFF_CLOCKED_BUILD)/cases
SWOFF_CLOCKED_FIGURES := swoff_clocked: [0-9]+ (records|always-on|not clocked|unknown)|swoff_clocked: listed
swoff_clocked_cases = $(PYTHON) tests/xprop/swoff_clocked_cases.py --out $(SWOFF_CLOCKED_BUILD)/cases

check-swoff-clocked: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))
	$(swoff_clocked_cases)
	$(call run_four_state,$(SWOFF_CLOCKED_BUILD)/sim.log,ufd_swoff_clocked_tb,$(CHECK_GATES) $(CHECK_SRAM) \
		$(SWOFF_CLOCKED_BENCH),SWOFF CLOCKED PASS,$(CHECK_RANDOM_START))
	@grep -E '$(SWOFF_CLOCKED_FIGURES)' $(SWOFF_CLOCKED_BUILD)/sim.log

# the unclamped netlist, and a run that leaves out the memory test, whose
# engine and collars then stay unclocked
check-swoff-clocked-fails: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))
	$(swoff_clocked_cases)
	@mkdir -p $(SWOFF_CLOCKED_BUILD)/unclamped
	$(call unclamped_top,$(SWOFF_CLOCKED_BUILD)/unclamped/top.v)
	! cmp -s $(CHECK_TOP_NETLIST) $(SWOFF_CLOCKED_BUILD)/unclamped/top.v
	$(call expect_four_state_failure,$(SWOFF_CLOCKED_BUILD)/unclamped/sim.log,ufd_swoff_clocked_tb,rtl/ufd_pkg.sv \
		$(SWOFF_CLOCKED_BUILD)/unclamped/top.v $(CHECK_TILE_NETLIST) $(CHECK_SRAM) $(SWOFF_CLOCKED_BENCH),ERROR unknown: flip-flop,$(CHECK_RANDOM_START))
	$(call expect_four_state_failure,$(SWOFF_CLOCKED_BUILD)/no_memory_test/sim.log,ufd_swoff_clocked_tb,$(CHECK_GATES) \
		$(CHECK_SRAM) $(SWOFF_CLOCKED_BENCH) +skip_memory_test,ERROR clocked: [0-9]+ always-on flip-flops,$(CHECK_RANDOM_START))
	grep -E '^swoff_clocked: not clocked: u_(mbist|rbuf_collar|clog_collar)\.' $(SWOFF_CLOCKED_BUILD)/no_memory_test/sim.log

# memory test of both SRAMs, driven from the TAP
check-bist-rtl: $(CHECK_CELL_FILES)
	$(call run_four_state,$(CHECK_BUILD)/bist_rtl/sim.log,ufd_bist_tb,$(CHECK_RTL) $(CHECK_SRAM) $(CHECK_BENCH_PARTS) \
		tests/bist/ufd_bist_tb.sv,BIST PASS)

check-bist: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))
	$(call run_four_state,$(CHECK_BUILD)/bist/sim.log,ufd_bist_tb,$(CHECK_GATES) $(CHECK_SRAM) $(CHECK_BENCH_PARTS) \
		tests/bist/ufd_bist_tb.sv,BIST PASS)

# u_rbuf with one stuck cell must fail, and u_clog must still pass
check-bist-fails: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))
	$(call expect_four_state_failure,$(CHECK_BUILD)/bist_stuck/sim.log,ufd_bist_tb,$(CHECK_GATES) $(CHECK_STUCK_SRAM) \
		$(CHECK_BENCH_PARTS) tests/bist/ufd_bist_tb.sv +stuck_instance=u_rbuf,^bist: rbuf pass 0 fail 1$(comma) clog pass 1 fail 0$$)

# scan shift through every chain, with the switched row on and off; tile
# chain i of u_tile_k is top chain 2k + i
CHECK_TILE_CHAINS ?= build/ufd_tile/chains.txt
CHECK_TOP_CHAINS ?= $(TOP_FINAL)/chains.txt
CHECK_CHAINS = $(CHECK_TILE_CHAINS) $(CHECK_TOP_CHAINS)
define scan_lengths
	@mkdir -p $(CHECK_BUILD)/scan
	{ for tile in 0 1 2 3 4 5 6 7; do \
		awk -v tile=$$tile '{ split($$1, port, /[][]/); print 2 * tile + port[2], $$4 }' $(CHECK_TILE_CHAINS); done; \
	  awk '{ split($$1, port, /[][]/); if (port[2] >= 16) print port[2], $$4 }' $(CHECK_TOP_CHAINS); } > $(1)
endef

check-scan: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_CHAINS))
	$(call scan_lengths,$(CHECK_BUILD)/scan/lengths.txt)
	$(call run_four_state,$(CHECK_BUILD)/scan/row_on.log,ufd_scan_tb,$(CHECK_GATES) $(CHECK_SRAM) tb/ufd_tap_driver.sv \
		tests/xprop/ufd_switched_outputs.sv tests/scan/ufd_scan_tb.sv +lengths=$(CHECK_BUILD)/scan/lengths.txt,SCAN PASS)
	$(call run_four_state,$(CHECK_BUILD)/scan/row_off.log,ufd_scan_tb,$(CHECK_GATES) $(CHECK_SRAM) tb/ufd_tap_driver.sv \
		tests/xprop/ufd_switched_outputs.sv tests/scan/ufd_scan_tb.sv +lengths=$(CHECK_BUILD)/scan/lengths.txt +switched_off,SCAN PASS)

# chain 0 taken one flip-flop longer than it is
check-scan-fails: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_CHAINS))
	$(call scan_lengths,$(CHECK_BUILD)/scan/lengths.txt)
	awk '$$1 == 0 { $$2 = $$2 + 1 } { print }' $(CHECK_BUILD)/scan/lengths.txt > $(CHECK_BUILD)/scan/lengths_wrong.txt
	$(call expect_four_state_failure,$(CHECK_BUILD)/scan/wrong.log,ufd_scan_tb,$(CHECK_GATES) $(CHECK_SRAM) \
		tb/ufd_tap_driver.sv tests/xprop/ufd_switched_outputs.sv tests/scan/ufd_scan_tb.sv +lengths=$(CHECK_BUILD)/scan/lengths_wrong.txt +switched_off,ERROR scan: chain 0:)

# The queue_stall run of the testbench, outside CI. Egress is held for twenty
# rounds with decoding on, then released.
STALL_BUILD := $(CHECK_BUILD)/bench-stall
STALL_BENCH = $(CHECK_RTL) $(CHECK_SRAM) $(CHECK_CASE_PARTS) $(CHECK_BENCH_PARTS) tb/ufd_tb.sv +test=queue_stall
STALL_FLIPPED_ERROR := queue_stall/seg0 record 64 beat 1 differs from the model in bits 0x0{31}1$$
STALL_SHORT_ERROR := syn_ready was low for at most [0-9]+ cycles, fewer than 20 rounds
STALL_UNTIMED_ERROR := record 64 \(stamp 64\) is not flagged LATE

.PHONY: bench-stall bench-stall-fails
bench-stall: $(CHECK_CELL_FILES)
	$(call run_four_state,$(STALL_BUILD)/sim.log,ufd_tb,$(STALL_BENCH),BENCH PASS)

# bit 0 of line 257 (record 64, beat 1), the first record held back by the stall,
# flipped in a copy of the vectors; a stall of only ten rounds; and LIMIT at
# its largest, which no saturated count exceeds
bench-stall-fails: $(CHECK_CELL_FILES)
	rm -rf $(STALL_BUILD)/flipped
	mkdir -p $(STALL_BUILD)/flipped
	cp -r tests/cases/queue_stall $(STALL_BUILD)/flipped/
	$(PYTHON) scripts/flip_record_bit.py $(STALL_BUILD)/flipped/queue_stall/seg0/cor.hex 257
	! cmp -s tests/cases/queue_stall/seg0/cor.hex $(STALL_BUILD)/flipped/queue_stall/seg0/cor.hex
	$(call expect_four_state_failure,$(STALL_BUILD)/flipped/sim.log,ufd_tb,$(STALL_BENCH) +cases=$(STALL_BUILD)/flipped,$(STALL_FLIPPED_ERROR))
	$(call expect_four_state_failure,$(STALL_BUILD)/short/sim.log,ufd_tb,$(STALL_BENCH) +stall_rounds=10,$(STALL_SHORT_ERROR))
	$(call expect_four_state_failure,$(STALL_BUILD)/untimed/sim.log,ufd_tb,$(STALL_BENCH) +limit=65535,$(STALL_UNTIMED_ERROR))

# The loader's east_boundary, which the sign-off's rtl item reports, against
# the RTL for every value of the registers that feed it (tile_index and
# distance) with the reset low and high. It stands in for that item.
REGISTER_STATES = --netlist $(CHECK_TILE_NETLIST) --top ufd_tile --module ufd_loader --scope u_loader \
	--source tile_index --source distance --target east_boundary --next east_boundary_next
.PHONY: check-register-states check-register-states-fails
check-register-states: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TILE_NETLIST))
	@mkdir -p $(CHECK_BUILD)/register_states
	$(PYTHON) scripts/register_states.py $(REGISTER_STATES) --out $(CHECK_BUILD)/register_states/tb.sv
	$(call run_four_state,$(CHECK_BUILD)/register_states/sim.log,ufd_register_states_tb,rtl/ufd_pkg.sv rtl/ufd_loader.sv \
		$(CHECK_TILE_NETLIST) $(CHECK_BUILD)/register_states/tb.sv,REGISTER STATES PASS)

# the same with the netlist's bits of columns 1 and 3 of row 0 swapped
check-register-states-fails: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_TILE_NETLIST))
	@mkdir -p $(CHECK_BUILD)/register_states_swapped
	$(PYTHON) scripts/register_states.py $(REGISTER_STATES) --swap 0 1 --out $(CHECK_BUILD)/register_states_swapped/tb.sv
	$(call expect_four_state_failure,$(CHECK_BUILD)/register_states_swapped/sim.log,ufd_register_states_tb,rtl/ufd_pkg.sv \
		rtl/ufd_loader.sv $(CHECK_TILE_NETLIST) $(CHECK_BUILD)/register_states_swapped/tb.sv,ERROR east_boundary: reset 1)

# The design in lockstep with a copy of its own RTL whose clock gates are
# transparent, on every test that the testbench offers. The copy's modules take
# the suffix _free, and the package stays shared.
GATING_BUILD = $(CHECK_BUILD)/gating
GATING_FREE = $(GATING_BUILD)/free
GATING_TESTS ?= $(shell sed -n 's/^ *"\([a-z0-9_]*\)": run_[a-z0-9_]*();$$/\1/p' tb/ufd_tb.sv)
GATING_COPIED = $(filter-out rtl/ufd_pkg.sv rtl/ufd_clock_gate.sv,$(CHECK_RTL))
GATING_BENCH = $(addprefix $(GATING_FREE)/,$(notdir $(GATING_COPIED))) tests/gating/ufd_clock_gate_free.sv $(CHECK_SRAM) \
	$(CHECK_CASE_PARTS) $(CHECK_BENCH_PARTS) tb/ufd_tb.sv tests/gating/ufd_gating_tb.sv
GATING_DIFFERENCE := gating: [a-z_]+ differs at

# Every module of rtl/ is renamed and none is left under its own name. The
# bench must compare exactly the outputs of ufd_top.
define gating_copy
	@test -n "$(GATING_TESTS)" || { echo "cannot run: no test found in tb/ufd_tb.sv"; exit 1; }
	@outputs=$$(sed -nE 's/^ *output +logic( +\[[^]]*\])? +(\w+),?$$/\2/p' rtl/ufd_top.sv | sort); \
	compared=$$(sed -nE 's/^ *`GATING_COMPARE\((\w+)\)$$/\1/p' tests/gating/ufd_gating_tb.sv | sort); \
	test -n "$$outputs" && test "$$outputs" = "$$compared" || { echo "cannot run: the outputs of ufd_top are not those that" \
		"tests/gating/ufd_gating_tb.sv compares"; exit 1; }
	rm -rf $(GATING_FREE) && mkdir -p $(GATING_FREE)
	modules=$$(sed -En 's/^module +(\w+).*/\1/p' rtl/*.sv | paste -sd '|'); test -n "$$modules"; \
	for source in $(GATING_COPIED); do sed -E "s/\b($$modules)\b/\1_free/g" $$source > $(GATING_FREE)/$$(basename $$source); done; \
	! grep -nwE "$$modules" $(GATING_FREE)/*.sv
endef

define gating_run
	$(call run_four_state,$(GATING_BUILD)/$(1).log,ufd_gating_tb,$(CHECK_RTL) $(GATING_BENCH) +test=$(1),GATING PASS)

endef

.PHONY: check-gating check-gating-fails
check-gating: $(CHECK_CELL_FILES)
	$(gating_copy)
	$(foreach test,$(GATING_TESTS),$(call gating_run,$(test)))

# the design's gates opening one cycle late, on a test that decodes with the
# switched row powered up
GATING_LATE_TEST ?= power_cycle
check-gating-fails: $(CHECK_CELL_FILES)
	$(gating_copy)
	$(call expect_four_state_failure,$(GATING_BUILD)/late/$(GATING_LATE_TEST).log,ufd_gating_tb,$(filter-out rtl/ufd_clock_gate.sv,$(CHECK_RTL)) \
		tests/gating/ufd_clock_gate_late.sv $(GATING_BENCH) +test=$(GATING_LATE_TEST),$(GATING_DIFFERENCE))

# The loader's east_boundary as each read of the sign-off's rtl item takes the
# RTL, against the final netlist, for every value of tile_index and distance.
# The reads must see the sources that the sign-off run recorded, so
# EAST_BOUNDARY_ROOT can name a copy of them other than the checkout.
EAST_BOUNDARY_CHECK ?= build/signoff/ufd_tile
EAST_BOUNDARY_ROOT ?=
EAST_BOUNDARY_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,$(KIT_NLDM)/asap7sc7p5t_$(family)))
EAST_BOUNDARY_VARIANTS = read_slang-written read_slang-optimised
EAST_BOUNDARY_READS = --check $(EAST_BOUNDARY_CHECK)/rtl --report $(EAST_BOUNDARY_CHECK)/report.json \
	$(addprefix --variant ,$(EAST_BOUNDARY_VARIANTS)) --netlist $(CHECK_TILE_NETLIST) --registers build/ufd_tile/synth/registers.tsv \
	$(addprefix --liberty ,$(EAST_BOUNDARY_LIBS)) $(if $(EAST_BOUNDARY_ROOT),--root $(EAST_BOUNDARY_ROOT))

.PHONY: check-east-boundary-reads check-east-boundary-reads-fails
check-east-boundary-reads:
	$(call check_inputs,$(CHECK_TILE_NETLIST) $(EAST_BOUNDARY_CHECK)/report.json build/ufd_tile/synth/registers.tsv)
	@mkdir -p $(CHECK_BUILD)/east_boundary_reads
	$(PYTHON) scripts/east_boundary_reads.py $(EAST_BOUNDARY_READS) --out $(CHECK_BUILD)/east_boundary_reads \
		> $(CHECK_BUILD)/east_boundary_reads/result.txt 2>&1 || { cat $(CHECK_BUILD)/east_boundary_reads/result.txt; exit 1; }
	@cat $(CHECK_BUILD)/east_boundary_reads/result.txt

# tile_index bits 1 and 2 swapped in the netlist
check-east-boundary-reads-fails:
	$(call check_inputs,$(CHECK_TILE_NETLIST) $(EAST_BOUNDARY_CHECK)/report.json build/ufd_tile/synth/registers.tsv)
	@mkdir -p $(CHECK_BUILD)/east_boundary_reads_swapped
	! $(PYTHON) scripts/east_boundary_reads.py $(EAST_BOUNDARY_READS) --swap-tile-index 1 2 \
		--out $(CHECK_BUILD)/east_boundary_reads_swapped > $(CHECK_BUILD)/east_boundary_reads_swapped/result.txt 2>&1
	@for variant in $(EAST_BOUNDARY_VARIANTS); do \
		grep -m 3 "^$$variant: tile_index [0-7] distance [0-9]*: RTL " $(CHECK_BUILD)/east_boundary_reads_swapped/result.txt \
			|| { cat $(CHECK_BUILD)/east_boundary_reads_swapped/result.txt; echo "$$variant: failed, but not as expected"; exit 1; }; \
	done

# Power of each unit by kind of cell, from the sign-off's power tables of both
# levels, and the hold shares of the units' registers on the dense workload,
# from the RTL with two tiles and the top's units dumped. The top adds each
# tile's power from the tile's own report and each SRAM's from the limits.
POWER_BUILD := $(CHECK_BUILD)/power
POWER_TILE_SIGNOFF ?= build/signoff/ufd_tile
POWER_TOP_SIGNOFF ?= build/signoff/ufd_top
POWER_TILE_REGISTERS ?= build/ufd_tile/synth/registers.tsv
POWER_TOP_REGISTERS ?= build/ufd_top/synth/registers.tsv
POWER_INPUTS = $(foreach level,$(POWER_TILE_SIGNOFF) $(POWER_TOP_SIGNOFF),$(level)/power/instances.tsv $(level)/report.json) \
	$(POWER_TILE_REGISTERS) $(POWER_TOP_REGISTERS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
POWER_BENCH = $(CHECK_RTL) $(CHECK_SRAM) $(CHECK_CASE_PARTS) $(CHECK_BENCH_PARTS) tb/ufd_tb.sv tests/power/ufd_power_tb.sv
POWER_SCOPE := ufd_power_tb.ufd_tb
POWER_TOP_ADDED = --macro-report ufd_tile=$(POWER_TILE_SIGNOFF)/report.json --limits signoff/ufd_top.limits.toml

# u_tile_3 is the tile whose activity the sign-off takes for the tile's power
POWER_TILES := u_tile_0 u_tile_3
hold_shares = $(PYTHON) scripts/hold_shares.py $(POWER_BUILD)/dense.vcd \
	$(foreach tile,$(POWER_TILES),--registers $(POWER_SCOPE).dut.$(tile) $(1) $(CHECK_TILE_NETLIST)) \
	--registers $(POWER_SCOPE).dut $(POWER_TOP_REGISTERS) $(CHECK_TOP_NETLIST) \
	--clock clk=$(POWER_SCOPE).clk --clock hclk=$(POWER_SCOPE).hclk --clock tck=$(POWER_SCOPE).tck --reset $(POWER_SCOPE).rst_n \
	$(foreach tile,$(POWER_TILES),--phase $(POWER_SCOPE).dut.$(tile).u_ctrl.phase rtl/ufd_tile_ctrl.sv:phase_t) \
	--pins $(POWER_SCOPE).dut.u_rbuf --pins $(POWER_SCOPE).dut.u_clog > $(2)

# units of one level by name alone, and with the clock tree shared out by
# the netlist
define power_units
	$(PYTHON) scripts/power_units.py $(1)/power/instances.tsv --report $(1)/report.json $(3) > $(POWER_BUILD)/$(2).txt \
		|| (cat $(POWER_BUILD)/$(2).txt; exit 1)
	$(PYTHON) scripts/power_units.py $(1)/power/instances.tsv --report $(1)/report.json $(3) --netlist $(4) \
		> $(POWER_BUILD)/$(2)_tree.txt || (cat $(POWER_BUILD)/$(2)_tree.txt; exit 1)
endef

.PHONY: power-analysis power-analysis-fails
power-analysis: $(CHECK_CELL_FILES)
	$(call check_inputs,$(POWER_INPUTS))
	@mkdir -p $(POWER_BUILD)
	$(call power_units,$(POWER_TILE_SIGNOFF),tile_units,,$(CHECK_TILE_NETLIST))
	$(call power_units,$(POWER_TOP_SIGNOFF),top_units,$(POWER_TOP_ADDED),$(CHECK_TOP_NETLIST))
	$(call run_four_state,$(POWER_BUILD)/dense.log,ufd_power_tb,$(POWER_BENCH) +test=dense_workload \
		+dump=$(POWER_BUILD)/dense.vcd,BENCH PASS,$(CHECK_ACTIVITY_RUN))
	$(call hold_shares,$(POWER_TILE_REGISTERS),$(POWER_BUILD)/hold_shares.txt) || (cat $(POWER_BUILD)/hold_shares.txt; exit 1)
	@cat $(foreach name,tile_units_tree top_units_tree hold_shares,$(POWER_BUILD)/$(name).txt)

# a table with a cell of no known kind, a table cut off inside a row, a
# report whose power_mw is 1% higher, and a register record that names a
# register the dump lacks
POWER_BAD := $(POWER_BUILD)/bad
power-analysis-fails:
	$(call check_inputs,$(POWER_INPUTS) $(POWER_BUILD)/dense.vcd)
	@mkdir -p $(POWER_BAD)
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$2 = "LATCHx1_ASAP7_75t_R" } { print }' $(POWER_TILE_SIGNOFF)/power/instances.tsv \
		> $(POWER_BAD)/unknown_cell.tsv
	! $(PYTHON) scripts/power_units.py $(POWER_BAD)/unknown_cell.tsv > $(POWER_BAD)/unknown_cell.txt
	grep 'ERROR .*: cell LATCHx1_ASAP7_75t_R is of no known kind' $(POWER_BAD)/unknown_cell.txt
	head -1000 $(POWER_TILE_SIGNOFF)/power/instances.tsv | sed '$$s/\t[^\t]*$$//' > $(POWER_BAD)/short_row.tsv
	! $(PYTHON) scripts/power_units.py $(POWER_BAD)/short_row.tsv > $(POWER_BAD)/short_row.txt
	grep 'short_row.tsv:1000: cannot parse' $(POWER_BAD)/short_row.txt
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['power_mw'] *= 1.01; \
		json.dump(report, open(sys.argv[2], 'w'))" $(POWER_TILE_SIGNOFF)/report.json $(POWER_BAD)/report.json
	! $(PYTHON) scripts/power_units.py $(POWER_TILE_SIGNOFF)/power/instances.tsv --report $(POWER_BAD)/report.json \
		> $(POWER_BAD)/report.txt
	grep 'ERROR total .* against power_mw' $(POWER_BAD)/report.txt
	awk -F'\t' -v OFS='\t' '$$1 == "u_ctrl/phase[0]" { $$1 = "u_ctrl/phase_q[0]" } { print }' $(POWER_TILE_REGISTERS) \
		> $(POWER_BAD)/registers.tsv
	! cmp -s $(POWER_TILE_REGISTERS) $(POWER_BAD)/registers.tsv
	! $(call hold_shares,$(POWER_BAD)/registers.tsv,$(POWER_BAD)/hold_shares.txt)
	grep 'ERROR register .*u_ctrl.phase_q\[0\] is not in the dump' $(POWER_BAD)/hold_shares.txt

# Sampled DRC. On ASAP7 the sign-off runs the deck on a draw of the die's
# 10 um windows (36 of the tile's 84, 217 of the top's 1083), favouring
# windows with more wires, and --seed draws others. Seeds 1, 2, ... are run
# until the windows checked cover all of the tile and 90% of the top. A draw
# whose passing report is newer than its GDS is kept, so a stopped target
# resumes where it ended. The draw seldom takes windows with few wires, such
# as the die's corners, so the caps allow many more draws than the coverage
# alone would need.
DRC_BUILD ?= build/drc
DRC_TILE_BUILD ?= build/ufd_tile
DRC_TILE_PERCENT ?= 100
DRC_TOP_PERCENT ?= 90
DRC_TILE_DRAWS ?= 40
DRC_TOP_DRAWS ?= 60
drc_passed = test $(1)/report.json -nt $(2) && $(PYTHON) -c 'import json, sys; \
	sys.exit(json.load(open(sys.argv[1]))["checks"]["drc"]["status"] != "pass")' $(1)/report.json 2>/dev/null

# level, GDS, coverage in percent, most draws, options of the run. Draws run
# DRC_PARALLEL at a time on DRC_CORES cores each, and the windows are counted
# after each batch.
DRC_PARALLEL ?= 3
DRC_CORES ?= 4
define drc_draws
	$(call check_inputs,$(2))
	@mkdir -p $(DRC_BUILD)
	@folders=; seed=0; while [ $$seed -lt $(4) ]; do \
		batch=; \
		for slot in $$(seq 1 $(DRC_PARALLEL)); do \
			[ $$seed -lt $(4) ] || break; seed=$$((seed + 1)); \
			out=$(DRC_BUILD)/$(1)-$$seed; folders="$$folders $$out"; batch="$$batch $$out"; \
			{ $(call drc_passed,$$out,$(2)) || signoff run signoff/$(1).toml $(5) -j $(DRC_CORES) --only drc --seed $$seed \
				--out $$out > $$out.log 2>&1; } & \
		done; wait; \
		for out in $$batch; do $(call drc_passed,$$out,$(2)) || { tail -5 $$out.log; echo "$$out: drc failed"; exit 1; }; done; \
		status=0; $(PYTHON) scripts/drc_windows.py $$folders --min-percent $(3) --csv $(DRC_BUILD)/$(1)-windows.csv \
			--cache $(DRC_BUILD)/$(1)-windows.json > $(DRC_BUILD)/$(1)-windows.txt || status=$$?; \
		grep '^coverage:' $(DRC_BUILD)/$(1)-windows.txt; \
		case $$status in 0) cat $(DRC_BUILD)/$(1)-windows.txt; exit 0;; 3) ;; *) cat $(DRC_BUILD)/$(1)-windows.txt; exit 1;; esac; \
	done; \
	cat $(DRC_BUILD)/$(1)-windows.txt; echo "$(1): coverage short of $(3)% after $(4) draws"; exit 1
endef

.PHONY: drc-draws-tile drc-draws-top drc-windows-fails
drc-draws-tile:
	$(call drc_draws,ufd_tile,$(DRC_TILE_BUILD)/final.gds,$(DRC_TILE_PERCENT),$(DRC_TILE_DRAWS),-D tile_build=$(DRC_TILE_BUILD))

drc-draws-top:
	$(call drc_draws,ufd_top,$(TOP_FINAL)/final.gds,$(DRC_TOP_PERCENT),$(DRC_TOP_DRAWS))

# the first tile draw alone, short of the whole tile, and the same draw with
# its window 1 replaced by window 0
drc-windows-fails:
	$(call check_inputs,$(DRC_BUILD)/ufd_tile-1/report.json)
	@mkdir -p $(DRC_BUILD)/bad
	status=0; $(PYTHON) scripts/drc_windows.py $(DRC_BUILD)/ufd_tile-1 --min-percent 100 > $(DRC_BUILD)/bad/short.txt || status=$$?; \
		test $$status = 3 || { cat $(DRC_BUILD)/bad/short.txt; echo "exit status $$status, not 3"; exit 1; }
	grep '^coverage [0-9.]*% is short of 100%$$' $(DRC_BUILD)/bad/short.txt
	rm -rf $(DRC_BUILD)/bad/ufd_tile-1 && mkdir -p $(DRC_BUILD)/bad/ufd_tile-1/drc
	ln -s $(abspath $(DRC_BUILD)/ufd_tile-1/report.json) $(DRC_BUILD)/bad/ufd_tile-1/
	ln -s $(abspath $(DRC_BUILD)/ufd_tile-1/drc)/* $(DRC_BUILD)/bad/ufd_tile-1/drc/
	ln -sf $(abspath $(DRC_BUILD)/ufd_tile-1/drc/window0.gds) $(DRC_BUILD)/bad/ufd_tile-1/drc/window1.gds
	! $(PYTHON) scripts/drc_windows.py $(DRC_BUILD)/bad/ufd_tile-1 --min-percent 0 > $(DRC_BUILD)/bad/repeated.txt
	grep '^ERROR draw 1: windows fall more than once in cells ' $(DRC_BUILD)/bad/repeated.txt

# STATUS.ROW_READY and EVENTS on the RTL, the synthesized top with the tile's
# RTL (as the sign-off simulates it), and the final netlists
EVENTS_BUILD := build/events
EVENTS_BENCH = $(CHECK_SRAM) tb/ufd_ahb_master.sv tests/regs/ufd_events_tb.sv
CHECK_EVENTS_SYNTH ?= build/ufd_top/synth.v
CHECK_EVENTS_FINAL ?= $(TOP_FINAL)/final.v
EVENTS_ROW_READY_ERROR := ERROR events: STATUS.ROW_READY after POWER = 0x7 .* reads 0x00000001$(comma) expected 0x00010001
EVENTS_FULL_ERROR := ERROR events: EVENTS with the log full .* reads 0x00000000, expected 0x00000001

.PHONY: check-events check-events-synth check-events-final check-events-fails
check-events: $(CHECK_CELL_FILES)
	$(call run_four_state,$(EVENTS_BUILD)/rtl/sim.log,ufd_events_tb,$(RTL_FILES) $(EVENTS_BENCH),BENCH PASS)

check-events-synth: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_SYNTH))
	$(call run_four_state,$(EVENTS_BUILD)/synth/sim.log,ufd_events_tb,$(TILE_RTL) $(CHECK_EVENTS_SYNTH) $(EVENTS_BENCH),BENCH PASS)

check-events-final: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_FINAL) $(CHECK_TILE_NETLIST))
	$(call run_four_state,$(EVENTS_BUILD)/final/sim.log,ufd_events_tb,rtl/ufd_pkg.sv $(CHECK_EVENTS_FINAL) $(CHECK_TILE_NETLIST) \
		$(EVENTS_BENCH),BENCH PASS)

# a copy of the register slave as release 1.2 read it, with STATUS[16] and
# EVENTS reading zero
EVENTS_OLD_REGS := $(EVENTS_BUILD)/old/ufd_ahb_regs.sv
check-events-fails: $(CHECK_CELL_FILES)
	@mkdir -p $(EVENTS_BUILD)/old
	sed -e "s/{15'd0, row_ready_q, /{16'd0, /" -e "s/REG_EVENTS: read_value = {31'd0, clog_full_seen};/REG_EVENTS: read_value = 32'd0;/" \
		rtl/ufd_ahb_regs.sv > $(EVENTS_OLD_REGS)
	! cmp -s rtl/ufd_ahb_regs.sv $(EVENTS_OLD_REGS)
	$(call expect_four_state_failure,$(EVENTS_BUILD)/old/sim.log,ufd_events_tb,$(filter-out rtl/ufd_ahb_regs.sv,$(RTL_FILES)) \
		$(EVENTS_OLD_REGS) $(EVENTS_BENCH),$(EVENTS_ROW_READY_ERROR))
	grep -E '$(EVENTS_FULL_ERROR)' $(EVENTS_BUILD)/old/sim.log

# release 1.5's RTL, for the runs that must fail on it: folder, then the
# sources in compile order
RELEASE_15 := 1b38b8b
define release_15_rtl
	@mkdir -p $(1)/rtl
	for file in $$(git ls-tree --name-only $(RELEASE_15) rtl/); do git show $(RELEASE_15):$$file > $(1)/$$file; done
endef
release_15_files = $(1)/rtl/ufd_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v '/ufd_pkg.sv$$')

# release 1.7's RTL likewise, for the dense round that ran over 900 cycles on it
RELEASE_17 := 6cba4b1
define release_17_rtl
	@mkdir -p $(1)/rtl
	for file in $$(git ls-tree --name-only $(RELEASE_17) rtl/); do git show $(RELEASE_17):$$file > $(1)/$$file; done
endef

# rounds held in the window through a flush, against writes of CLEAR, DIST and
# ROW_ACTIVE in every phase of the flush steps
FLUSH_RACE_BUILD := build/flush_race
FLUSH_RACE_BENCH = $(CHECK_SRAM) $(CHECK_CASE_PARTS) tb/ufd_ahb_master.sv tests/flush/ufd_flush_race_tb.sv
FLUSH_RACE_ERROR := ERROR flush: .*: [0-9]+ records of 3 after the flush

.PHONY: check-flush-race check-flush-race-synth check-flush-race-final check-flush-race-fails
check-flush-race: $(CHECK_CELL_FILES)
	$(call run_four_state,$(FLUSH_RACE_BUILD)/rtl/sim.log,ufd_flush_race_tb,$(RTL_FILES) $(FLUSH_RACE_BENCH),BENCH PASS)

check-flush-race-synth: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_SYNTH))
	$(call run_four_state,$(FLUSH_RACE_BUILD)/synth/sim.log,ufd_flush_race_tb,$(TILE_RTL) $(CHECK_EVENTS_SYNTH) \
		$(FLUSH_RACE_BENCH),BENCH PASS)

check-flush-race-final: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_FINAL) $(CHECK_TILE_NETLIST))
	$(call run_four_state,$(FLUSH_RACE_BUILD)/final/sim.log,ufd_flush_race_tb,rtl/ufd_pkg.sv $(CHECK_EVENTS_FINAL) \
		$(CHECK_TILE_NETLIST) $(FLUSH_RACE_BENCH),BENCH PASS)

check-flush-race-fails: $(CHECK_CELL_FILES)
	$(call release_15_rtl,$(FLUSH_RACE_BUILD)/old)
	$(call expect_four_state_failure,$(FLUSH_RACE_BUILD)/old/sim.log,ufd_flush_race_tb,\
		$(call release_15_files,$(FLUSH_RACE_BUILD)/old) $(FLUSH_RACE_BENCH),$(FLUSH_RACE_ERROR))

# dense rounds at distance 15 whose last window needs eight iterations, one
# beat every 900 cycles at 1.0 GHz, against LIMIT = 900
DENSE_LATE_BUILD := build/dense_late
DENSE_LATE_BENCH = $(CHECK_SRAM) $(CHECK_CASE_PARTS) tb/ufd_ahb_master.sv tests/rounds/ufd_dense_late_tb.sv
DENSE_LATE_ERROR := ERROR rounds: segment 4 beat 36: 9[0-9][0-9] cycles to the last beat of its step.s record, exceeds 900

.PHONY: check-dense-late check-dense-late-synth check-dense-late-final check-dense-late-fails
check-dense-late: $(CHECK_CELL_FILES)
	$(call run_four_state,$(DENSE_LATE_BUILD)/rtl/sim.log,ufd_dense_late_tb,$(RTL_FILES) $(DENSE_LATE_BENCH),BENCH PASS)

check-dense-late-synth: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_SYNTH))
	$(call run_four_state,$(DENSE_LATE_BUILD)/synth/sim.log,ufd_dense_late_tb,$(TILE_RTL) $(CHECK_EVENTS_SYNTH) \
		$(DENSE_LATE_BENCH),BENCH PASS)

check-dense-late-final: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_FINAL) $(CHECK_TILE_NETLIST))
	$(call run_four_state,$(DENSE_LATE_BUILD)/final/sim.log,ufd_dense_late_tb,rtl/ufd_pkg.sv $(CHECK_EVENTS_FINAL) \
		$(CHECK_TILE_NETLIST) $(DENSE_LATE_BENCH),BENCH PASS)

check-dense-late-fails: $(CHECK_CELL_FILES)
	$(call release_17_rtl,$(DENSE_LATE_BUILD)/old)
	$(call expect_four_state_failure,$(DENSE_LATE_BUILD)/old/sim.log,ufd_dense_late_tb,\
		$(call release_15_files,$(DENSE_LATE_BUILD)/old) $(DENSE_LATE_BENCH),$(DENSE_LATE_ERROR))

# Dense sequences of 40 rounds at d = 15 whose hardest window takes seven or
# more iterations in the model, dealt over case folders that the dense-late
# bench runs side by side. The model needs about an hour for the 300,000
# sequences on 8 workers; a smaller DENSE_TAIL_SEQUENCES cuts the run, and
# the summary records the count.
DENSE_TAIL_BUILD := build/dense_tail
DENSE_TAIL_CASES := $(DENSE_TAIL_BUILD)/cases
DENSE_TAIL_SEQUENCES ?= 300000
DENSE_TAIL_FOLDERS ?= 12
DENSE_TAIL_JOBS ?= 8
DENSE_TAIL_RUNS ?= 4
DENSE_TAIL_TARGETS = $(foreach k,$(shell seq 0 $$(($(DENSE_TAIL_FOLDERS) - 1))),dense-tail-$(k))
dense_tail_collect = $(PYTHON) scripts/dense_tail.py --collect --out $(DENSE_TAIL_CASES) --folders $(DENSE_TAIL_FOLDERS) \
	--logs $(1)

.PHONY: rounds-tail rounds-tail-fails $(DENSE_TAIL_TARGETS)
rounds-tail: $(CHECK_CELL_FILES)
	$(PYTHON) scripts/dense_tail.py --out $(DENSE_TAIL_CASES) --folders $(DENSE_TAIL_FOLDERS) --jobs $(DENSE_TAIL_JOBS) \
		--sequences $(DENSE_TAIL_SEQUENCES)
	rm -f $(DENSE_TAIL_BUILD)/tail*.log
	status=0; \
	$(MAKE) --no-print-directory -k -j$(DENSE_TAIL_RUNS) $(DENSE_TAIL_TARGETS) || status=1; \
	$(call dense_tail_collect,$(DENSE_TAIL_BUILD)) || status=1; \
	exit $$status

$(DENSE_TAIL_TARGETS): dense-tail-%: $(CHECK_CELL_FILES)
	$(call run_four_state,$(DENSE_TAIL_BUILD)/tail$*.log,ufd_dense_late_tb,$(RTL_FILES) $(DENSE_LATE_BENCH) \
		+case_root=$(DENSE_TAIL_CASES) +case_name=tail$*,BENCH PASS)

# Two sequences of 1,000 dense rounds at each smaller distance, one folder a
# distance; the bench sets DIST from the case, and each sequence starts from a
# CLEAR. Every round is checked against the 900 cycles.
DENSE_DISTANCES_BUILD := build/dense_distances
DENSE_DISTANCES_CASES := $(DENSE_DISTANCES_BUILD)/cases
DENSE_DISTANCES := 13,11,9,7,5,3
DENSE_DISTANCES_TARGETS = $(foreach k,0 1 2 3 4 5,dense-distances-$(k))

.PHONY: rounds-distances $(DENSE_DISTANCES_TARGETS)
rounds-distances: $(CHECK_CELL_FILES)
	$(PYTHON) scripts/dense_tail.py --out $(DENSE_DISTANCES_CASES) --distances $(DENSE_DISTANCES) --sequences 2 \
		--rounds 1000 --jobs $(DENSE_TAIL_JOBS)
	rm -f $(DENSE_DISTANCES_BUILD)/tail*.log
	status=0; \
	$(MAKE) --no-print-directory -k -j$(DENSE_TAIL_RUNS) $(DENSE_DISTANCES_TARGETS) || status=1; \
	$(PYTHON) scripts/dense_tail.py --collect --out $(DENSE_DISTANCES_CASES) --folders 6 \
		--logs $(DENSE_DISTANCES_BUILD) || status=1; \
	exit $$status

$(DENSE_DISTANCES_TARGETS): dense-distances-%: $(CHECK_CELL_FILES)
	$(call run_four_state,$(DENSE_DISTANCES_BUILD)/tail$*.log,ufd_dense_late_tb,$(RTL_FILES) $(DENSE_LATE_BENCH) \
		+case_root=$(DENSE_DISTANCES_CASES) +case_name=tail$*,BENCH PASS)

# the last run's logs with tail0 cut in half, and with one sequence's
# longest round raised to 901 cycles
DENSE_TAIL_FAILS := $(DENSE_TAIL_BUILD)/fails
rounds-tail-fails:
	$(call check_inputs,$(DENSE_TAIL_CASES)/summary.txt $(DENSE_TAIL_BUILD)/tail0.log)
	rm -rf $(DENSE_TAIL_FAILS) && mkdir -p $(DENSE_TAIL_FAILS)/cut $(DENSE_TAIL_FAILS)/over
	cp $(DENSE_TAIL_BUILD)/tail*.log $(DENSE_TAIL_FAILS)/cut/
	cp $(DENSE_TAIL_BUILD)/tail*.log $(DENSE_TAIL_FAILS)/over/
	head -n $$(($$(wc -l < $(DENSE_TAIL_BUILD)/tail0.log) / 2)) $(DENSE_TAIL_BUILD)/tail0.log > $(DENSE_TAIL_FAILS)/cut/tail0.log
	! $(call dense_tail_collect,$(DENSE_TAIL_FAILS)/cut) > $(DENSE_TAIL_FAILS)/cut.txt
	grep -E '^FAIL .*/tail0.log lacks its BENCH line$$' $(DENSE_TAIL_FAILS)/cut.txt
	sed -i '0,/^segment 0: /s/longest [0-9]* cycles/longest 901 cycles/' $(DENSE_TAIL_FAILS)/over/tail0.log
	! cmp -s $(DENSE_TAIL_BUILD)/tail0.log $(DENSE_TAIL_FAILS)/over/tail0.log
	! $(call dense_tail_collect,$(DENSE_TAIL_FAILS)/over) > $(DENSE_TAIL_FAILS)/over.txt
	grep -E '^worst round 901 cycles, seed [0-9]+ \(tail0 segment 0\)$$' $(DENSE_TAIL_FAILS)/over.txt
	grep '^FAIL rounds exceed 900 cycles$$' $(DENSE_TAIL_FAILS)/over.txt

# Core resets over the first steps' halo exchanges, each followed by a fresh
# segment; a watch bound into the banks counts the east banks that held a
# beat at a reset. The twin holds those registers through the reset, so a
# stale beat meets the next exchange.
EXCHANGE_RESET_BUILD := build/exchange_reset
EXCHANGE_RESET_BENCH = $(CHECK_SRAM) $(CHECK_CASE_PARTS) tb/ufd_ahb_master.sv tests/resets/ufd_exchange_reset_tb.sv
EXCHANGE_RESET_WATCH = tests/resets/ufd_exchange_watch.sv
EXCHANGE_RESET_ERROR := ERROR exchange reset: trial [0-9]+: (STATUS reads .* with PROTOCOL_ERROR|[0-9]+ records of)

.PHONY: check-exchange-reset check-exchange-reset-fails
check-exchange-reset: $(CHECK_CELL_FILES)
	$(call run_four_state,$(EXCHANGE_RESET_BUILD)/rtl/sim.log,ufd_exchange_reset_tb,\
		$(RTL_FILES) $(EXCHANGE_RESET_BENCH) $(EXCHANGE_RESET_WATCH),BENCH PASS)
	@held=$$(grep -c '^watch: .*u_bank_e.* held an outbound beat' $(EXCHANGE_RESET_BUILD)/rtl/sim.log); \
		echo "east banks holding a beat at a reset: $$held watch lines"; \
		test $$held -ge 6 || { echo "fewer than 6 east banks held a beat at a reset"; exit 1; }

check-exchange-reset-fails: $(CHECK_CELL_FILES)
	@mkdir -p $(EXCHANGE_RESET_BUILD)/old/rtl
	cp rtl/*.sv $(EXCHANGE_RESET_BUILD)/old/rtl/
	sed -i '/if (!rst_n) begin/,/end else if (start) begin/{/o_valid <= 1.b0;/d}' $(EXCHANGE_RESET_BUILD)/old/rtl/ufd_halo_bank.sv
	! cmp -s rtl/ufd_halo_bank.sv $(EXCHANGE_RESET_BUILD)/old/rtl/ufd_halo_bank.sv
	$(call expect_four_state_failure,$(EXCHANGE_RESET_BUILD)/old/sim.log,ufd_exchange_reset_tb,\
		$(call release_15_files,$(EXCHANGE_RESET_BUILD)/old) $(EXCHANGE_RESET_BENCH) $(EXCHANGE_RESET_WATCH),$(EXCHANGE_RESET_ERROR))

# The arbiter alone, driven cycle by cycle at its tile ports with tile 2
# registering last. The twins take a union in an ITER pass before its other
# tile's REG, and answer PARITY with a union still in the update stage.
MERGE_ORDER_BUILD := build/merge_order
MERGE_ORDER_RTL = rtl/ufd_pkg.sv rtl/ufd_clock_gate.sv rtl/ufd_merge_table.sv rtl/ufd_merge_forest.sv rtl/ufd_merge.sv
MERGE_ORDER_BENCH = tests/merge/ufd_merge_order_tb.sv
MERGE_ORDER_EARLY_ERROR := ERROR merge order: .*: union [0-9a-f]+ taken before its other tile [0-9] registered
MERGE_ORDER_ANSWER_ERROR := ERROR merge order: .*: PARITY at cycle [0-9]+ with the union taken at cycle [0-9]+ still in the update stage

.PHONY: check-merge-order check-merge-order-fails
check-merge-order: $(CHECK_CELL_FILES)
	$(call run_four_state,$(MERGE_ORDER_BUILD)/rtl/sim.log,ufd_merge_order_tb,$(MERGE_ORDER_RTL) $(MERGE_ORDER_BENCH),BENCH PASS)

check-merge-order-fails: $(CHECK_CELL_FILES)
	@mkdir -p $(MERGE_ORDER_BUILD)/early/rtl $(MERGE_ORDER_BUILD)/answer/rtl
	cp $(MERGE_ORDER_RTL) $(MERGE_ORDER_BUILD)/early/rtl/
	sed "s/reg_done\[head_data\[k\]\[13:11\]\]/1'b1/" rtl/ufd_merge.sv > $(MERGE_ORDER_BUILD)/early/rtl/ufd_merge.sv
	! cmp -s rtl/ufd_merge.sv $(MERGE_ORDER_BUILD)/early/rtl/ufd_merge.sv
	$(call expect_four_state_failure,$(MERGE_ORDER_BUILD)/early/sim.log,ufd_merge_order_tb,\
		$(addprefix $(MERGE_ORDER_BUILD)/early/,$(MERGE_ORDER_RTL)) $(MERGE_ORDER_BENCH),$(MERGE_ORDER_EARLY_ERROR))
	cp $(MERGE_ORDER_RTL) $(MERGE_ORDER_BUILD)/answer/rtl/
	sed 's/assign busy = read_valid || update_valid;/assign busy = read_valid;/' rtl/ufd_merge_table.sv \
		> $(MERGE_ORDER_BUILD)/answer/rtl/ufd_merge_table.sv
	! cmp -s rtl/ufd_merge_table.sv $(MERGE_ORDER_BUILD)/answer/rtl/ufd_merge_table.sv
	$(call expect_four_state_failure,$(MERGE_ORDER_BUILD)/answer/sim.log,ufd_merge_order_tb,\
		$(addprefix $(MERGE_ORDER_BUILD)/answer/,$(MERGE_ORDER_RTL)) $(MERGE_ORDER_BENCH),$(MERGE_ORDER_ANSWER_ERROR))

# Transfers abandoned by hresetn in every phase of clk against hclk. The
# watch is bound into the register slave, so it runs on the RTL alone.
LINK_RESET_BUILD := build/link_reset
LINK_RESET_BENCH = $(CHECK_SRAM) tb/ufd_ahb_master.sv tests/regs/ufd_link_reset_tb.sv
LINK_RESET_WATCH = tests/regs/ufd_link_watch.sv
LINK_RESET_ERROR := ERROR link: copy at .* differs from the transfer issued

.PHONY: check-link-reset check-link-reset-fails
check-link-reset: $(CHECK_CELL_FILES)
	$(call run_four_state,$(LINK_RESET_BUILD)/rtl/sim.log,ufd_link_reset_tb,$(RTL_FILES) $(LINK_RESET_BENCH) \
		$(LINK_RESET_WATCH),BENCH PASS)
	@grep -E '^link: [0-9]+ copies checked, [1-9][0-9]* after the reset took hold, 0 differ' $(LINK_RESET_BUILD)/rtl/sim.log

check-link-reset-fails: $(CHECK_CELL_FILES)
	$(call release_15_rtl,$(LINK_RESET_BUILD)/old)
	$(call expect_four_state_failure,$(LINK_RESET_BUILD)/old/sim.log,ufd_link_reset_tb,\
		$(call release_15_files,$(LINK_RESET_BUILD)/old) $(LINK_RESET_BENCH) $(LINK_RESET_WATCH),$(LINK_RESET_ERROR))

# a beat offered in every cycle around the acceptance of a BIST start
BIST_START_BUILD := build/bist_start
BIST_START_BENCH = $(CHECK_SRAM) $(CHECK_CASE_PARTS) $(CHECK_BENCH_PARTS) tests/bist/ufd_bist_start_tb.sv
BIST_START_ERROR := ERROR bist start: offer -?[0-9]+: 1 records for 2 beats taken

.PHONY: check-bist-start check-bist-start-synth check-bist-start-final check-bist-start-fails
check-bist-start: $(CHECK_CELL_FILES)
	$(call run_four_state,$(BIST_START_BUILD)/rtl/sim.log,ufd_bist_start_tb,$(RTL_FILES) $(BIST_START_BENCH),BENCH PASS)

check-bist-start-synth: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_SYNTH))
	$(call run_four_state,$(BIST_START_BUILD)/synth/sim.log,ufd_bist_start_tb,$(TILE_RTL) $(CHECK_EVENTS_SYNTH) \
		$(BIST_START_BENCH),BENCH PASS)

check-bist-start-final: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_FINAL) $(CHECK_TILE_NETLIST))
	$(call run_four_state,$(BIST_START_BUILD)/final/sim.log,ufd_bist_start_tb,rtl/ufd_pkg.sv $(CHECK_EVENTS_FINAL) \
		$(CHECK_TILE_NETLIST) $(BIST_START_BENCH),BENCH PASS)

check-bist-start-fails: $(CHECK_CELL_FILES)
	$(call release_15_rtl,$(BIST_START_BUILD)/old)
	$(call expect_four_state_failure,$(BIST_START_BUILD)/old/sim.log,ufd_bist_start_tb,\
		$(call release_15_files,$(BIST_START_BUILD)/old) $(BIST_START_BENCH),$(BIST_START_ERROR))

# Core resets that take hold in every cycle around the end of the first step
# with OVERFLOW, every step late. The twin leaves the round controller's
# overflow event without reset, so the event held through the reset is
# counted once the reset ends.
EVENT_RESET_BUILD := build/event_reset
EVENT_RESET_BENCH = $(CHECK_SRAM) $(CHECK_CASE_PARTS) tb/ufd_ahb_master.sv tests/regs/ufd_event_reset_tb.sv
EVENT_RESET_ERROR := ERROR event reset: trial [0-9]+: after the core reset ROUNDS 0 LATE_COUNT 0 OVERFLOW_COUNT 1 MAX_CYCLES 0 IRQ_STATUS 0x02,

.PHONY: check-event-reset check-event-reset-synth check-event-reset-final check-event-reset-fails
check-event-reset: $(CHECK_CELL_FILES)
	$(call run_four_state,$(EVENT_RESET_BUILD)/rtl/sim.log,ufd_event_reset_tb,$(RTL_FILES) $(EVENT_RESET_BENCH),BENCH PASS)

check-event-reset-synth: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_SYNTH))
	$(call run_four_state,$(EVENT_RESET_BUILD)/synth/sim.log,ufd_event_reset_tb,$(TILE_RTL) $(CHECK_EVENTS_SYNTH) \
		$(EVENT_RESET_BENCH),BENCH PASS)

check-event-reset-final: $(CHECK_CELL_FILES)
	$(call check_inputs,$(CHECK_EVENTS_FINAL) $(CHECK_TILE_NETLIST))
	$(call run_four_state,$(EVENT_RESET_BUILD)/final/sim.log,ufd_event_reset_tb,rtl/ufd_pkg.sv $(CHECK_EVENTS_FINAL) \
		$(CHECK_TILE_NETLIST) $(EVENT_RESET_BENCH),BENCH PASS)

EVENT_RESET_HELD := $(EVENT_RESET_BUILD)/held/ufd_round_ctrl.sv
check-event-reset-fails: $(CHECK_CELL_FILES)
	@mkdir -p $(EVENT_RESET_BUILD)/held
	sed 's/^\( *\)event_overflow <= 1.b0;$$/\1;/' rtl/ufd_round_ctrl.sv > $(EVENT_RESET_HELD)
	! cmp -s rtl/ufd_round_ctrl.sv $(EVENT_RESET_HELD)
	$(call expect_four_state_failure,$(EVENT_RESET_BUILD)/held/sim.log,ufd_event_reset_tb,\
		$(filter-out rtl/ufd_round_ctrl.sv,$(RTL_FILES)) $(EVENT_RESET_HELD) $(EVENT_RESET_BENCH),$(EVENT_RESET_ERROR))

# Crosstalk bound on the final layouts. Both levels are extracted at SS and FF
# with every coupling listed by pair of nets. The chip is timed flat in every
# mode, with the couplings doubled for setup at SS and left out for hold at
# FF. The glitch bound covers every net that must stay quiet, and takes each
# driver's fastest edge at FF with no pin held by the constraints.
CROSSTALK_BUILD ?= build/crosstalk
CROSSTALK_TILE_BUILD ?= $(TILE_BUILD)
CROSSTALK_TOP_BUILD ?= $(TOP_FINAL)
CROSSTALK_TILE_NETLIST ?= $(TILE_VIEWS_DIR)/ufd_tile.v
CROSSTALK_TOP_NETLIST ?= $(TOP_VIEWS_DIR)/ufd_top.v
CROSSTALK_NOISE_MARGINS ?= build/spice/noise_margins.tsv
CROSSTALK_THREADS ?= 4
CROSSTALK_TIMING_FACTOR ?= bound
CROSSTALK_QUIET_FACTOR ?= 0
CROSSTALK_ISOLATION_PINS ?= u_clamp/*/B
CROSSTALK_PORT_DRIVER = $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*/\1/p' constraints/ufd_top/func.sdc)
CROSSTALK_INPUTS = $(CROSSTALK_TILE_BUILD)/final.odb $(CROSSTALK_TOP_BUILD)/final.odb $(CROSSTALK_TILE_NETLIST) \
	$(CROSSTALK_TOP_NETLIST) $(CROSSTALK_TILE_BUILD)/ufd_tile.lef $(foreach corner,ss ff,$(CROSSTALK_TILE_BUILD)/ufd_tile_$(corner).lib)
CROSSTALK_RUNS := $(foreach mode,$(TOP_MODES),$(mode)_ss $(mode)_ff)
CROSSTALK_SPEF = $(CROSSTALK_BUILD)/ufd_$(1)_$(2).spef
CROSSTALK_HELD = $(foreach mode,$(TOP_MODES),$(CROSSTALK_BUILD)/$(mode)_held.tsv)
CROSSTALK_SUMMARY := $(CROSSTALK_BUILD)/summary.txt

check-crosstalk check-crosstalk-fails: FLOW_THREADS = $(CROSSTALK_THREADS)

# one session of the script: log name, step, settings
crosstalk_session = $(call run_layout,scripts/check_crosstalk.tcl,$(CROSSTALK_BUILD),$(CROSSTALK_BUILD)/$(1).log,\
	CROSSTALK_STEP=$(2) CROSSTALK_TILE_NETLIST=$(CROSSTALK_TILE_NETLIST) CROSSTALK_TOP_NETLIST=$(CROSSTALK_TOP_NETLIST) \
	CROSSTALK_PORT_DRIVER=$(CROSSTALK_PORT_DRIVER) CROSSTALK_ISOLATION_PINS='$(CROSSTALK_ISOLATION_PINS)' $(3))$(newline)
crosstalk_extract = $(call crosstalk_session,extract_$(1)_$(2),extract,CROSSTALK_LEVEL=ufd_$(1) CROSSTALK_CORNER=$(2) \
	CROSSTALK_DB=$(3)/final.odb TILE_BUILD=$(CROSSTALK_TILE_BUILD))
crosstalk_timing = $(call crosstalk_session,$(1)_$(2),timing,CROSSTALK_MODE=$(1) CROSSTALK_CORNER=$(2) \
	CROSSTALK_CHECK=$(3) CROSSTALK_FACTOR=$(4) CROSSTALK_SDC="$(top_sdc_$(1))" CROSSTALK_HELD=$(5) \
	CROSSTALK_TOP_SPEF=$(call CROSSTALK_SPEF,top,$(2)) CROSSTALK_TILE_SPEF=$(call CROSSTALK_SPEF,tile,$(2)))

# the glitch bound on the FF extraction: top SPEF, report folder
crosstalk_glitch = $(PYTHON) scripts/crosstalk_glitch.py --top-spef $(1) --tile-spef $(call CROSSTALK_SPEF,tile,ff) \
	--victims $(CROSSTALK_BUILD)/victims.tsv $(addprefix --victims ,$(CROSSTALK_HELD)) --slews $(CROSSTALK_BUILD)/slews.tsv \
	--noise-margins $(CROSSTALK_NOISE_MARGINS) --corner ff --report $(2)/glitch.rpt --table $(2)/glitch.tsv \
	--summary $(2)/glitch.summary > $(2)/glitch.log 2>&1

# noise margins of the kit's receiving gates, by circuit simulation
.PHONY: cell-spice
$(CROSSTALK_NOISE_MARGINS): scripts/cell_spice.py
	$(PYTHON) scripts/cell_spice.py --out $(dir $@)
cell-spice: $(CROSSTALK_NOISE_MARGINS)

.PHONY: check-crosstalk check-crosstalk-fails
check-crosstalk: $(CROSSTALK_NOISE_MARGINS)
	$(call check_inputs,$(CROSSTALK_INPUTS))
	@test -n "$(CROSSTALK_PORT_DRIVER)" || { echo "cannot run: no driving cell in constraints/ufd_top/func.sdc"; exit 1; }
	@mkdir -p $(CROSSTALK_BUILD)
	rm -f $(CROSSTALK_BUILD)/*.summary $(CROSSTALK_BUILD)/*_held.tsv $(CROSSTALK_BUILD)/victims.tsv \
		$(CROSSTALK_BUILD)/slews.tsv $(CROSSTALK_BUILD)/glitch.* $(CROSSTALK_SUMMARY)
	$(foreach corner,ss ff,$(call crosstalk_extract,tile,$(corner),$(CROSSTALK_TILE_BUILD)))
	$(foreach corner,ss ff,$(call crosstalk_extract,top,$(corner),$(CROSSTALK_TOP_BUILD)))
	$(foreach mode,$(TOP_MODES),$(call crosstalk_timing,$(mode),ss,setup,$(CROSSTALK_TIMING_FACTOR),0) \
		$(call crosstalk_timing,$(mode),ff,hold,$(CROSSTALK_TIMING_FACTOR),1))
	sed '/^ *set_case_analysis/d' constraints/ufd_top/func.sdc > $(CROSSTALK_BUILD)/unheld.sdc
	! cmp -s constraints/ufd_top/func.sdc $(CROSSTALK_BUILD)/unheld.sdc
	$(call crosstalk_session,victims,victims,CROSSTALK_CORNER=ff CROSSTALK_FACTOR=$(CROSSTALK_QUIET_FACTOR) \
		CROSSTALK_SDC=$(CROSSTALK_BUILD)/unheld.sdc CROSSTALK_TOP_SPEF=$(call CROSSTALK_SPEF,top,ff) \
		CROSSTALK_TILE_SPEF=$(call CROSSTALK_SPEF,tile,ff))
	$(call crosstalk_glitch,$(call CROSSTALK_SPEF,top,ff),$(CROSSTALK_BUILD)) || true
	@cat $(CROSSTALK_BUILD)/glitch.log
	@{ printf '%-11s %-6s %6s %-5s %10s %12s %9s %9s %11s  %s\n' mode corner factor check wns_ps tns_ps failing \
		unmatched unannotated verdict; \
	  cat $(foreach run,$(CROSSTALK_RUNS),$(CROSSTALK_BUILD)/$(run).summary); \
	  cat $(CROSSTALK_BUILD)/glitch.summary 2>/dev/null || echo "glitch $$(grep -m1 ERROR $(CROSSTALK_BUILD)/glitch.log) FAIL"; \
	} > $(CROSSTALK_SUMMARY)
	@lines=$$(tail -n +2 $(CROSSTALK_SUMMARY) | wc -l); passed=$$(grep -c ' pass$$' $(CROSSTALK_SUMMARY)); \
	if [ $$lines = $(words $(CROSSTALK_RUNS) glitch) ] && [ $$passed = $$lines ]; then verdict=pass; else verdict=FAIL; fi; \
	echo "verdict $$verdict" >> $(CROSSTALK_SUMMARY)
	@cat $(CROSSTALK_SUMMARY)
	@grep -q '^verdict pass$$' $(CROSSTALK_SUMMARY)

# The largest coupling of one top clock net, in its own list and in its
# aggressor's, raised a thousandfold in a copy of the FF extraction. The
# glitch bound must then fail on that net, which passes on the extraction
# itself.
CROSSTALK_FAILS := $(CROSSTALK_BUILD)/fails
CROSSTALK_FAILS_NET ?= clknet_0_u_merge__04588_
CROSSTALK_FAILS_FACTOR ?= 1000
CROSSTALK_RAISE := FNR == NR { \
		if ($$1 == "*D_NET") { inside = ($$2 == key); next; } \
		if (key == "" && $$2 == net && $$1 ~ /^\*[0-9]+$$/) key = $$1; \
		if ($$1 ~ /^\*(CONN|CAP|RES|END)$$/) section = $$1; \
		else if (inside && section == "*CAP" && NF == 4 && $$4 > largest) { largest = $$4; first = $$2; second = $$3; } \
		next; \
	}; \
	FNR == 1 && first == "" { print "no coupling of " net " found" > "/dev/stderr"; exit 1; }; \
	NF == 4 && (($$2 == first && $$3 == second) || ($$2 == second && $$3 == first)) { $$4 = $$4 * factor; raised++; }; \
	{ print; }; \
	END { if (raised != 2) { print "raised " raised " couplings, not 2" > "/dev/stderr"; exit 1; } }

check-crosstalk-fails:
	$(call check_inputs,$(call CROSSTALK_SPEF,top,ff) $(call CROSSTALK_SPEF,tile,ff) $(CROSSTALK_BUILD)/victims.tsv \
		$(CROSSTALK_BUILD)/slews.tsv $(CROSSTALK_HELD) $(CROSSTALK_BUILD)/glitch.tsv $(CROSSTALK_BUILD)/glitch.rpt)
	@mkdir -p $(CROSSTALK_FAILS)
	grep -qP '^\Q$(CROSSTALK_FAILS_NET)\E\t' $(CROSSTALK_BUILD)/glitch.tsv
	! grep '^FAIL glitch $(CROSSTALK_FAILS_NET) ' $(CROSSTALK_BUILD)/glitch.rpt
	awk -v net='$(CROSSTALK_FAILS_NET)' -v factor=$(CROSSTALK_FAILS_FACTOR) '$(CROSSTALK_RAISE)' \
		$(call CROSSTALK_SPEF,top,ff) $(call CROSSTALK_SPEF,top,ff) > $(CROSSTALK_FAILS)/ufd_top_ff.spef
	! $(call crosstalk_glitch,$(CROSSTALK_FAILS)/ufd_top_ff.spef,$(CROSSTALK_FAILS))
	@cat $(CROSSTALK_FAILS)/glitch.log
	grep '^FAIL glitch $(CROSSTALK_FAILS_NET) bound' $(CROSSTALK_FAILS)/glitch.rpt
