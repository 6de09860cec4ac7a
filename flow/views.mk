.PHONY: views views-tile views-top flat-timing flat-timing-fails

TILE_VIEWS_DIR := $(TILE_BUILD)/views
TOP_VIEWS_DIR := $(TOP_FINAL)/views
VIEW_CORNERS := ss tt ff
FLAT_BUILD := build/flat
FLAT_CORNERS := ss ff

# modes and their constraint files, in reading order
TILE_MODES := func scan_shift
TOP_MODES := func func_swoff scan_shift mbist
tile_sdc_func := constraints/ufd_tile/func.sdc
tile_sdc_scan_shift := constraints/ufd_tile/scan_shift.sdc
top_sdc_func := constraints/ufd_top/func.sdc
top_sdc_func_swoff := constraints/ufd_top/func.sdc constraints/ufd_top/func_swoff.sdc
top_sdc_scan_shift := constraints/ufd_top/scan_shift.sdc
top_sdc_mbist := constraints/ufd_top/func.sdc constraints/ufd_top/mbist.sdc

define newline


endef

# one session of flow/views.tcl: level, build folder, log name, settings
views_session = $(call run_layout,flow/views.tcl,$(2),$(2)/views/$(3).log,VIEWS_LEVEL=$(1) TILE_BUILD=$(TILE_BUILD) $(4))$(newline)

# tile: layout, abstract and timing views copied, parasitics and constraints
# written from the final database
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS_DIR)/,ufd_tile.gds ufd_tile.lef ufd_tile.v \
	$(foreach corner,$(VIEW_CORNERS),ufd_tile_$(corner).lib ufd_tile_$(corner).spef) \
	$(foreach mode,$(TILE_MODES),ufd_tile_$(mode).sdc))
$(TILE_VIEWS_DIR)/views.stamp: $(TILE_BUILD)/final.odb $(TILE_VIEWS) flow-stamps
	$(call content_stamp,$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_VIEWS) $(FLOW_LIBRARY) \
		flow/views.tcl flow/ufd_tile/setup.tcl $(foreach mode,$(TILE_MODES),$(tile_sdc_$(mode))))
$(TILE_VIEW_FILES) &: $(TILE_VIEWS_DIR)/views.stamp
	cp $(TILE_BUILD)/final.gds $(TILE_VIEWS_DIR)/ufd_tile.gds
	cp $(TILE_VIEWS) $(TILE_VIEWS_DIR)/
	$(foreach corner,$(VIEW_CORNERS),$(call views_session,ufd_tile,$(TILE_BUILD),spef_$(corner),\
		VIEWS_CORNER=$(corner) VIEWS_NETLIST=$(if $(filter ss,$(corner)),1,0)))
	$(foreach mode,$(TILE_MODES),$(call views_session,ufd_tile,$(TILE_BUILD),sdc_$(mode),\
		VIEWS_CORNER=ss VIEWS_MODE=$(mode) VIEWS_SDC="$(tile_sdc_$(mode))"))
views-tile: $(TILE_VIEW_FILES)

# top: the chip, so no LEF or Liberty of its own
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS_DIR)/,ufd_top.gds ufd_top.v \
	$(foreach corner,$(VIEW_CORNERS),ufd_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),ufd_top_$(mode).sdc))
$(TOP_VIEWS_DIR)/views.stamp: $(TOP_FINAL)/final.odb $(TILE_VIEWS) flow-stamps
	$(call content_stamp,$(TOP_FINAL)/final.odb $(TOP_FINAL)/final.gds $(TILE_VIEWS) $(FLOW_LIBRARY) \
		flow/views.tcl flow/ufd_top/setup.tcl $(sort $(foreach mode,$(TOP_MODES),$(top_sdc_$(mode)))))
$(TOP_VIEW_FILES) &: $(TOP_VIEWS_DIR)/views.stamp
	cp $(TOP_FINAL)/final.gds $(TOP_VIEWS_DIR)/ufd_top.gds
	$(foreach corner,$(VIEW_CORNERS),$(call views_session,ufd_top,$(TOP_FINAL),spef_$(corner),\
		VIEWS_CORNER=$(corner) VIEWS_NETLIST=$(if $(filter ss,$(corner)),1,0)))
	$(foreach mode,$(TOP_MODES),$(call views_session,ufd_top,$(TOP_FINAL),sdc_$(mode),\
		VIEWS_CORNER=ss VIEWS_MODE=$(mode) VIEWS_SDC="$(top_sdc_$(mode))"))
views-top: $(TOP_VIEW_FILES)

views: views-tile views-top

# flat timing of the top with the tiles as modules, one mode and corner a
# session; a run is named MODE_CORNER
FLAT_RUNS := $(foreach mode,$(TOP_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_corner = $(lastword $(subst _, ,$(1)))
flat_mode = $(patsubst %_$(call flat_corner,$(1)),%,$(1))
flat_session = $(call run_layout,scripts/flat_timing.tcl,$(2),$(2)/$(1).log,\
	FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) FLAT_SDC="$(top_sdc_$(call flat_mode,$(1)))" \
	FLAT_VIEWS=$(TOP_VIEWS_DIR) FLAT_TILE_VIEWS=$(3))

$(FLAT_BUILD)/%.summary: $(TILE_VIEW_FILES) $(TOP_VIEW_FILES) scripts/flat_timing.tcl flow/lib/kit.tcl \
		$(sort $(foreach mode,$(TOP_MODES),$(top_sdc_$(mode))))
	$(call flat_session,$*,$(FLAT_BUILD),$(TILE_VIEWS_DIR))

$(FLAT_BUILD)/summary.txt: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).summary)
	{ printf '%-11s %-6s %12s %12s %13s %12s %12s %13s %9s %11s  %s\n' mode corner \
		setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing unmatched unannotated verdict; \
		cat $^; } > $@
	@cat $@

flat-timing: $(FLAT_BUILD)/summary.txt
	! grep -q FAIL $<

# one run whose tile parasitics keep only their first net, which must fail
flat-timing-fails: $(TILE_VIEW_FILES) $(TOP_VIEW_FILES)
	mkdir -p $(FLAT_BUILD)/fails
	cp $(TILE_VIEWS_DIR)/ufd_tile.v $(FLAT_BUILD)/fails/
	awk '/^\*D_NET/ { nets++ } nets < 2' $(TILE_VIEWS_DIR)/ufd_tile_ss.spef > $(FLAT_BUILD)/fails/ufd_tile_ss.spef
	$(call flat_session,func_ss,$(FLAT_BUILD)/fails,$(FLAT_BUILD)/fails)
	grep FAIL $(FLAT_BUILD)/fails/func_ss.summary

# hand-off folders: the views of each level with the power intent, the bump
# map, the scan chains and the SRAM's simulation model, and a manifest of
# every file; a missing or empty file fails
HANDOFF_DIR := build/handoff
TILE_HANDOFF_FILES := ufd_tile.gds ufd_tile.lef ufd_tile.v \
	$(foreach corner,$(VIEW_CORNERS),ufd_tile_$(corner).lib ufd_tile_$(corner).spef) \
	$(foreach mode,$(TILE_MODES),ufd_tile_$(mode).sdc) ufd_tile_chains.txt
TOP_HANDOFF_FILES := ufd_top.gds ufd_top.v \
	$(foreach corner,$(VIEW_CORNERS),ufd_top_$(corner).spef) \
	$(foreach mode,$(TOP_MODES),ufd_top_$(mode).sdc) \
	ufd_top.upf bumps.csv bumps.toml ufd_top_chains.txt fakeram_256x128.v

.PHONY: handoff handoff-fails
handoff: $(TILE_VIEW_FILES) $(TOP_VIEW_FILES) bumps
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/ufd_tile $(HANDOFF_DIR)/ufd_top
	cp $(TILE_VIEW_FILES) $(HANDOFF_DIR)/ufd_tile/
	cp $(TOP_VIEW_FILES) $(HANDOFF_DIR)/ufd_top/
	cp upf/ufd_top.upf flow/ufd_top/bumps.csv flow/ufd_top/bumps.toml sim/fakeram_256x128.v $(HANDOFF_DIR)/ufd_top/
	cp $(TILE_BUILD)/chains.txt $(HANDOFF_DIR)/ufd_tile/ufd_tile_chains.txt
	cp $(TOP_FINAL)/chains.txt $(HANDOFF_DIR)/ufd_top/ufd_top_chains.txt
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/ufd_tile \
		--manifest $(HANDOFF_DIR)/ufd_tile/manifest.tsv $(TILE_HANDOFF_FILES)
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/ufd_top \
		--manifest $(HANDOFF_DIR)/ufd_top/manifest.tsv $(TOP_HANDOFF_FILES)

# the manifest refuses a folder with an empty view
handoff-fails:
	rm -rf $(HANDOFF_DIR)/fails
	mkdir -p $(HANDOFF_DIR)/fails
	cp upf/ufd_top.upf $(HANDOFF_DIR)/fails/
	: > $(HANDOFF_DIR)/fails/ufd_top.v
	! $(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/fails \
		--manifest $(HANDOFF_DIR)/fails/manifest.tsv ufd_top.upf ufd_top.v > $(HANDOFF_DIR)/fails/run.log
	grep 'FAIL .*ufd_top.v is empty' $(HANDOFF_DIR)/fails/run.log
