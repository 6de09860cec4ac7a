include tools/tools.mk

TILE_BUILD := build/ufd_tile
TOP_BUILD := build/ufd_top

TOP_FINAL ?= $(TOP_BUILD)
final_build = $(if $(filter ufd_top,$(1)),$(TOP_FINAL),build/$(1))
RTL_FILES = rtl/ufd_pkg.sv $(filter-out rtl/ufd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_RTL = rtl/ufd_pkg.sv rtl/ufd_clock_gate.sv $(sort $(wildcard rtl/ufd_tile*.sv rtl/ufd_loader*.sv rtl/ufd_peel*.sv rtl/ufd_vertex*.sv rtl/ufd_halo*.sv))
FLOW_LIBRARY = $(sort $(wildcard flow/lib/*.tcl tools/hooks/*.tcl))
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# settings that shape a result, written into the stamps
FLOW_SEED ?= 1
TILE_UTILIZATION ?= 0.52
FLOW_SETTINGS = FLOW_SEED=$(FLOW_SEED) TILE_UTILIZATION=$(TILE_UTILIZATION)

# A stage's stamp holds the checksum of its inputs and settings, and takes a
# new date only when that checksum changes, so a stage is redone only when
# what it reads has changed, whatever the files' dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo "$(FLOW_SETTINGS) $(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: flow-stamps
flow-stamps:

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile final-tile abstract-tile
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top bumps check-floorplan check-floorplan-fails images

# tile: synthesis
$(TILE_BUILD)/synth.stamp: flow-stamps
	$(call content_stamp,$(TILE_RTL) tools/synth.tcl constraints/ufd_tile/func.sdc)
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	$(call run_synthesis,ufd_tile,$(TILE_BUILD)/synth,$(TILE_RTL),constraints/ufd_tile/func.sdc,$(TILE_UNITS),,,rst_n)
synth-tile: $(TILE_BUILD)/synth.v

# tile: floorplan, grid, pins, banks and scan flip-flops
TILE_UNITS := ufd_loader ufd_vertex ufd_halo ufd_halo_bank ufd_peel ufd_tile_ctrl ufd_tile_union
TILE_FLOORPLAN_INPUTS = $(TILE_BUILD)/synth.v $(FLOW_LIBRARY) constraints/ufd_tile/func.sdc \
	flow/ufd_tile/setup.tcl flow/ufd_tile/floorplan.tcl flow/ufd_tile/pdn.tcl flow/ufd_tile/pins.tcl flow/ufd_tile/banks.tcl
$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/synth.v flow-stamps
	$(call content_stamp,$(TILE_FLOORPLAN_INPUTS))
$(TILE_BUILD)/floorplan.odb $(TILE_BUILD)/floorplan.def &: $(TILE_BUILD)/floorplan.stamp
	$(call run_layout,flow/ufd_tile/floorplan.tcl,$(TILE_BUILD),$(TILE_BUILD)/floorplan.log,TILE_UTILIZATION=$(TILE_UTILIZATION))
floorplan-tile: $(TILE_BUILD)/floorplan.odb

# tile: placement, scan chains, repair and a global route
$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/floorplan.odb flow-stamps
	$(call content_stamp,$(TILE_BUILD)/floorplan.odb $(FLOW_LIBRARY) flow/ufd_tile/setup.tcl flow/ufd_tile/place.tcl)
$(TILE_BUILD)/place.odb $(TILE_BUILD)/place.def $(TILE_BUILD)/chains.txt &: $(TILE_BUILD)/place.stamp
	$(call run_layout,flow/ufd_tile/place.tcl,$(TILE_BUILD),$(TILE_BUILD)/place.log,FLOW_SEED=$(FLOW_SEED))
place-tile: $(TILE_BUILD)/place.odb

# tile: clock tree
$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/place.odb flow-stamps
	$(call content_stamp,$(TILE_BUILD)/place.odb $(FLOW_LIBRARY) flow/ufd_tile/setup.tcl flow/ufd_tile/cts.tcl)
$(TILE_BUILD)/cts.odb $(TILE_BUILD)/cts.def &: $(TILE_BUILD)/cts.stamp
	$(call run_layout,flow/ufd_tile/cts.tcl,$(TILE_BUILD),$(TILE_BUILD)/cts.log)
cts-tile: $(TILE_BUILD)/cts.odb

# tile: routing
$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/cts.odb flow-stamps
	$(call content_stamp,$(TILE_BUILD)/cts.odb $(FLOW_LIBRARY) flow/ufd_tile/setup.tcl flow/ufd_tile/route.tcl)
$(TILE_BUILD)/route.odb $(TILE_BUILD)/route.def &: $(TILE_BUILD)/route.stamp
	$(call run_layout,flow/ufd_tile/route.tcl,$(TILE_BUILD),$(TILE_BUILD)/route.log)
route-tile: $(TILE_BUILD)/route.odb

# tile: hand-off database, DEF and GDS
$(TILE_BUILD)/final.stamp: $(TILE_BUILD)/route.odb flow-stamps
	$(call content_stamp,$(TILE_BUILD)/route.odb $(FLOW_LIBRARY) flow/ufd_tile/setup.tcl flow/ufd_tile/final.tcl)
$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds &: $(TILE_BUILD)/final.stamp
	$(call run_layout,flow/ufd_tile/final.tcl,$(TILE_BUILD),$(TILE_BUILD)/final.log)
final-tile: $(TILE_BUILD)/final.odb

# tile: abstract for the top, LEF once and Liberty one corner a session
TILE_ABSTRACT_STAGE ?= route
TILE_VIEWS := $(TILE_BUILD)/ufd_tile.lef $(foreach corner,ss tt ff,$(TILE_BUILD)/ufd_tile_$(corner).lib $(TILE_BUILD)/ufd_tile_insertion_$(corner).tcl)
$(TILE_BUILD)/abstract.stamp: $(TILE_BUILD)/$(TILE_ABSTRACT_STAGE).odb flow-stamps
	$(call content_stamp,$(TILE_BUILD)/$(TILE_ABSTRACT_STAGE).odb $(FLOW_LIBRARY) flow/ufd_tile/setup.tcl flow/ufd_tile/abstract.tcl constraints/ufd_tile/func.sdc)
$(TILE_VIEWS) &: $(TILE_BUILD)/abstract.stamp
	$(call run_layout,flow/ufd_tile/abstract.tcl,$(TILE_BUILD),$(TILE_BUILD)/abstract_ss.log,ABSTRACT_CORNER=ss ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE))
	$(call run_layout,flow/ufd_tile/abstract.tcl,$(TILE_BUILD),$(TILE_BUILD)/abstract_tt.log,ABSTRACT_CORNER=tt ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE))
	$(call run_layout,flow/ufd_tile/abstract.tcl,$(TILE_BUILD),$(TILE_BUILD)/abstract_ff.log,ABSTRACT_CORNER=ff ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE))
abstract-tile: $(TILE_VIEWS)

# top: synthesis with the tiles as macros
$(TOP_BUILD)/synth.stamp: $(TILE_BUILD)/ufd_tile_ss.lib flow-stamps
	$(call content_stamp,$(RTL_FILES) $(TILE_BUILD)/ufd_tile_ss.lib tools/synth.tcl constraints/ufd_top/func.sdc)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	$(call run_synthesis,ufd_top,$(TOP_BUILD)/synth,$(RTL_FILES),constraints/ufd_top/func.sdc,$(TOP_UNITS),ufd_tile,$(TILE_BUILD)/ufd_tile_ss.lib $(KIT_NLDM)/fakeram_256x128.lib,rst_n hresetn trst_n)
synth-top: $(TOP_BUILD)/synth.v

# top: bump map, also the sign-off's supply sources; the committed copies in
# flow/ufd_top/ must equal what the floorplan gives
$(TOP_BUILD)/bumps.csv $(TOP_BUILD)/bumps.toml &: scripts/make_bumps.py $(TOP_BUILD)/floorplan.def $(TILE_BUILD)/ufd_tile.lef
	python3 scripts/make_bumps.py --def $(TOP_BUILD)/floorplan.def --tile-lef $(TILE_BUILD)/ufd_tile.lef \
		--csv $(TOP_BUILD)/bumps.csv --toml $(TOP_BUILD)/bumps.toml
bumps: $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/bumps.toml
	cmp $(TOP_BUILD)/bumps.csv flow/ufd_top/bumps.csv && cmp $(TOP_BUILD)/bumps.toml flow/ufd_top/bumps.toml || \
		{ echo "the committed bump map is stale: copy $(TOP_BUILD)/bumps.* to flow/ufd_top/"; exit 1; }

# top: floorplan, grids and pins
TOP_UNITS := ufd_spine ufd_merge ufd_round_ctrl ufd_ingress ufd_egress ufd_ahb_regs ufd_tap ufd_mbist ufd_mbist_collar \
	ufd_clamp ufd_power_ctrl ufd_sram_256x128
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TILE_VIEWS) $(FLOW_LIBRARY) constraints/ufd_top/func.sdc \
	flow/ufd_top/setup.tcl flow/ufd_top/floorplan.tcl flow/ufd_top/pdn.tcl flow/ufd_top/pins.tcl
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(TILE_VIEWS) flow-stamps
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS))
$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def &: $(TOP_BUILD)/floorplan.stamp
	$(call run_layout,flow/ufd_top/floorplan.tcl,$(TOP_BUILD),$(TOP_BUILD)/floorplan.log)
floorplan-top: $(TOP_BUILD)/floorplan.odb

# top: placement, scan chains, repair and a global route
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb flow-stamps
	$(call content_stamp,$(TOP_BUILD)/floorplan.odb $(FLOW_LIBRARY) flow/ufd_top/setup.tcl flow/ufd_top/budgets.tcl flow/ufd_top/place.tcl)
$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/chains.txt &: $(TOP_BUILD)/place.stamp
	$(call run_layout,flow/ufd_top/place.tcl,$(TOP_BUILD),$(TOP_BUILD)/place.log,FLOW_SEED=$(FLOW_SEED))
place-top: $(TOP_BUILD)/place.odb

# top: clock trees and routing
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb flow-stamps
	$(call content_stamp,$(TOP_BUILD)/place.odb $(FLOW_LIBRARY) flow/ufd_top/setup.tcl flow/ufd_top/budgets.tcl flow/ufd_top/arbiter_leaves.tcl flow/ufd_top/cts.tcl)
$(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.def &: $(TOP_BUILD)/cts.stamp
	$(call run_layout,flow/ufd_top/cts.tcl,$(TOP_BUILD),$(TOP_BUILD)/cts.log)
cts-top: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.odb flow-stamps
	$(call content_stamp,$(TOP_BUILD)/cts.odb $(FLOW_LIBRARY) flow/ufd_top/setup.tcl flow/ufd_top/budgets.tcl flow/ufd_top/arbiter_leaves.tcl flow/ufd_top/route.tcl)
$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.def &: $(TOP_BUILD)/route.stamp
	$(call run_layout,flow/ufd_top/route.tcl,$(TOP_BUILD),$(TOP_BUILD)/route.log)
route-top: $(TOP_BUILD)/route.odb

# top: hand-off database, DEF and GDS
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.odb $(TILE_BUILD)/final.gds flow-stamps
	$(call content_stamp,$(TOP_BUILD)/route.odb $(TILE_BUILD)/final.gds $(FLOW_LIBRARY) flow/ufd_top/setup.tcl flow/ufd_top/final.tcl)
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds &: $(TOP_BUILD)/final.stamp
	$(call run_layout,flow/ufd_top/final.tcl,$(TOP_BUILD),$(TOP_BUILD)/final.log)
final-top: $(TOP_BUILD)/final.odb

# floorplan and scan targets of the placed levels, and the check seen to fail on a bad copy
FLOORPLAN_TOP ?= $(TOP_FINAL)
check-floorplan: $(TILE_BUILD)/place.def $(FLOORPLAN_TOP)/place.def
	python3 scripts/check_floorplan.py --level ufd_tile --def $(TILE_BUILD)/place.def --chains $(TILE_BUILD)/chains.txt
	python3 scripts/check_floorplan.py --level ufd_top --def $(FLOORPLAN_TOP)/place.def --chains $(FLOORPLAN_TOP)/chains.txt
check-floorplan-fails: $(TILE_BUILD)/place.def
	python3 scripts/check_floorplan.py --level ufd_tile --def $(TILE_BUILD)/place.def --chains $(TILE_BUILD)/chains.txt \
		--damage $(TILE_BUILD)/damaged.def --expect-failure

# reach of the spare groups from the control registers, on the final layouts unless
# SPARES_STAGE names another, and the check seen to fail on a copy without spare flip-flops
SPARES_STAGE ?= final
SPARES_TOP ?= $(if $(filter final,$(SPARES_STAGE)),$(TOP_FINAL),$(TOP_BUILD))
.PHONY: check-spares check-spares-tile check-spares-top check-spares-fails
check-spares: check-spares-tile check-spares-top
check-spares-tile:
	python3 scripts/spare_reach.py --level ufd_tile --def $(TILE_BUILD)/$(SPARES_STAGE).def --spares $(TILE_BUILD)/spares.txt \
		--chains $(TILE_BUILD)/chains.txt
check-spares-top:
	python3 scripts/spare_reach.py --level ufd_top --def $(SPARES_TOP)/$(SPARES_STAGE).def --spares $(SPARES_TOP)/spares.txt \
		--chains $(SPARES_TOP)/chains.txt
check-spares-fails:
	python3 scripts/spare_reach.py --level ufd_tile --def $(TILE_BUILD)/$(SPARES_STAGE).def --spares $(TILE_BUILD)/spares.txt \
		--chains $(TILE_BUILD)/chains.txt --damage $(TILE_BUILD)/no_spare_flops.def --expect-failure
	sed 's/ hclk / clk /' $(SPARES_TOP)/spares.txt > $(SPARES_TOP)/spares_no_hclk.txt
	! python3 scripts/spare_reach.py --level ufd_top --def $(SPARES_TOP)/$(SPARES_STAGE).def \
		--spares $(SPARES_TOP)/spares_no_hclk.txt --chains $(SPARES_TOP)/chains.txt > $(SPARES_TOP)/spares_no_hclk.log
	grep -q 'no complete group on hclk' $(SPARES_TOP)/spares_no_hclk.log

# the placed netlists against the RTL, with scan held off
.PHONY: equiv-tile equiv-tile-final equiv-top
equiv-tile: $(TILE_BUILD)/place.odb
	$(call run_equivalence,ufd_tile,$(TILE_BUILD)/place.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equivalence,clk,rst_n,,,$(TILE_RTL))
equiv-tile-final: $(TILE_BUILD)/final.odb
	$(call run_equivalence,ufd_tile,$(TILE_BUILD)/final.v,$(TILE_BUILD)/synth/stages,$(TILE_BUILD)/equivalence_final,clk,rst_n,,,$(TILE_RTL))
equiv-top: $(TOP_BUILD)/place.odb
	$(call run_equivalence,ufd_top,$(TOP_BUILD)/place.v,$(TOP_BUILD)/synth/stages,$(TOP_BUILD)/equivalence,clk hclk tck,rst_n hresetn trst_n,ufd_tile,$(TILE_BUILD)/ufd_tile_ss.lib $(KIT_NLDM)/fakeram_256x128.lib,$(RTL_FILES))

# pictures of the placed and final levels for the documents, each final one
# with a view of its pin edge
images: $(TILE_BUILD)/place.def $(TILE_BUILD)/final.def $(TILE_BUILD)/ufd_tile.lef $(TOP_BUILD)/place.def $(TOP_FINAL)/final.def
	$(PYTHON) flow/picture.py --def $(TILE_BUILD)/place.def --placed --out doc/figures/ufd_tile_place.png \
		> $(TILE_BUILD)/picture_place.log 2>&1
	$(PYTHON) flow/picture.py --def $(TOP_BUILD)/place.def --placed --lef $(TILE_BUILD)/ufd_tile.lef \
		--out doc/figures/ufd_top_place.png > $(TOP_BUILD)/picture_place.log 2>&1
	$(PYTHON) flow/picture.py --def $(TILE_BUILD)/final.def --out doc/figures/ufd_tile_final.png \
		> $(TILE_BUILD)/picture.log 2>&1
	$(PYTHON) flow/picture.py --def $(TILE_BUILD)/final.def --out doc/figures/ufd_tile_pins.png \
		--detail --area 0 54 14 62 >> $(TILE_BUILD)/picture.log 2>&1
	$(PYTHON) flow/picture.py --def $(TOP_FINAL)/final.def --lef $(TILE_BUILD)/ufd_tile.lef \
		$(if $(wildcard $(TOP_FINAL)/spares_used.txt),--used-spares $(TOP_FINAL)/spares_used.txt) \
		--out doc/figures/ufd_top_final.png > $(TOP_FINAL)/picture.log 2>&1
	$(PYTHON) flow/picture.py --def $(TOP_FINAL)/final.def --lef $(TILE_BUILD)/ufd_tile.lef \
		--out doc/figures/ufd_top_spine.png --detail --area 149 113.5 165 123 >> $(TOP_FINAL)/picture.log 2>&1

# Cells that each layout step adds to the synthesized netlist, by kind, at
# both levels. ADDED_TILE and ADDED_TOP name the build folders, so that an
# earlier release's layouts can be counted the same way.
ADDED_TILE ?= $(TILE_BUILD)
ADDED_TOP ?= $(TOP_BUILD)
ADDED_OUT ?= build/added_cells
added_stages = $(foreach stage,floorplan place cts route final,--stage $(stage)=$(1)/$(stage).def)
synth_cells = $$(awk '$$1 == "cells" { print $$2 }' $(1)/synth/results.txt)
.PHONY: added-cells
added-cells:
	mkdir -p $(ADDED_OUT)
	$(PYTHON) scripts/added_cells.py $(call added_stages,$(ADDED_TILE)) --synth-cells $(call synth_cells,$(ADDED_TILE)) \
		> $(ADDED_OUT)/ufd_tile.txt
	$(PYTHON) scripts/added_cells.py $(call added_stages,$(ADDED_TOP)) --synth-cells $(call synth_cells,$(ADDED_TOP)) \
		--block ufd_tile --block fakeram_256x128 > $(ADDED_OUT)/ufd_top.txt
	head -12 $(ADDED_OUT)/ufd_tile.txt $(ADDED_OUT)/ufd_top.txt
