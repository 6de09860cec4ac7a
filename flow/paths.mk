.PHONY: path-classes path-classes-fails

# final layouts and views, and the checkout whose constraints are read
PATHS_FLOW ?= .
PATHS_TILE_DB ?= $(TILE_BUILD)/final.odb
PATHS_TOP_DB ?= $(TOP_FINAL)/final.odb
PATHS_TILE_VIEWS ?= $(TILE_VIEWS_DIR)
PATHS_TOP_VIEWS ?= $(TOP_VIEWS_DIR)
PATHS_OUT ?= build/paths

PATHS_RUNS = $(foreach corner,ss ff,$(foreach mode,$(TILE_MODES),ufd_tile_$(mode)_$(corner)) \
	$(foreach level,ufd_top flat,$(foreach mode,$(TOP_MODES),$(level)_$(mode)_$(corner))))
PATHS_TSV = $(foreach run,$(PATHS_RUNS),$(PATHS_OUT)/$(run).setup.tsv $(PATHS_OUT)/$(run).hold.tsv)
PATHS_INPUTS = $(PATHS_TILE_DB) $(PATHS_TOP_DB) \
	$(addprefix $(PATHS_TILE_VIEWS)/,ufd_tile.v ufd_tile.lef $(foreach corner,ss ff,ufd_tile_$(corner).lib ufd_tile_$(corner).spef)) \
	$(addprefix $(PATHS_TOP_VIEWS)/,ufd_top.v $(foreach corner,ss ff,ufd_top_$(corner).spef)) \
	$(addprefix $(PATHS_FLOW)/,$(sort $(foreach mode,$(TILE_MODES),$(tile_sdc_$(mode))) $(foreach mode,$(TOP_MODES),$(top_sdc_$(mode)))))

# one session: level, mode, corner, constraint files, design settings
paths_session = FLOW_BUILD=$(PATHS_OUT) FLOW_THREADS=4 ENDPOINTS_LEVEL=$(1) ENDPOINTS_MODE=$(2) ENDPOINTS_CORNER=$(3) \
	ENDPOINTS_SDC="$(addprefix $(PATHS_FLOW)/,$(4))" $(5) $(LAYOUT) -exit scripts/sta_endpoints.tcl \
	> $(PATHS_OUT)/$(1)_$(2)_$(3).log 2>&1

# slow and fast corners side by side; the first mode of a level extracts
# the parasitics that the later modes read
paths_pair = $(call paths_session,$(1),$(2),ss,$(3),$(4)) & slow=$$!; \
	$(call paths_session,$(1),$(2),ff,$(3),$(4)); fast=$$?; wait $$slow; slow=$$?; \
	test $$slow = 0 || tail -20 $(PATHS_OUT)/$(1)_$(2)_ss.log; \
	test $$fast = 0 || tail -20 $(PATHS_OUT)/$(1)_$(2)_ff.log; \
	test $$slow$$fast = 00$(newline)

PATHS_TILE_SETTINGS = ENDPOINTS_DB=$(PATHS_TILE_DB)
PATHS_TOP_SETTINGS = ENDPOINTS_DB=$(PATHS_TOP_DB) ENDPOINTS_TILE_VIEWS=$(PATHS_TILE_VIEWS)
PATHS_FLAT_SETTINGS = ENDPOINTS_TILE_VIEWS=$(PATHS_TILE_VIEWS) ENDPOINTS_TOP_VIEWS=$(PATHS_TOP_VIEWS)

path-classes:
	$(call check_inputs,$(PATHS_INPUTS))
	mkdir -p $(PATHS_OUT)
	rm -f $(addprefix $(PATHS_OUT)/,*.spef *.tsv *.summary summary.txt classes.md)
	$(foreach mode,$(TILE_MODES),$(call paths_pair,ufd_tile,$(mode),$(tile_sdc_$(mode)),$(PATHS_TILE_SETTINGS)))
	$(foreach mode,$(TOP_MODES),$(call paths_pair,ufd_top,$(mode),$(top_sdc_$(mode)),$(PATHS_TOP_SETTINGS)))
	$(foreach mode,$(TOP_MODES),$(call paths_pair,flat,$(mode),$(top_sdc_$(mode)),$(PATHS_FLAT_SETTINGS)))
	cat $(foreach run,$(PATHS_RUNS),$(PATHS_OUT)/$(run).summary) > $(PATHS_OUT)/summary.txt
	@cat $(PATHS_OUT)/summary.txt
	$(PYTHON) scripts/path_classes.py $(PATHS_TSV) --out $(PATHS_OUT)/classes.md

# three failing endpoints of release 1.2.1's tile at 1,000 ps: the file must be
# classed, and a copy with its first line cut short of its last field refused
PATHS_FAILS = $(PATHS_OUT)/fails
PATHS_CASE := tests/cases/paths/ufd_tile_func_ss.setup.tsv
PATHS_SHORT_LINE = path_classes: FAIL $(PATHS_FAILS)/damaged.setup.tsv:2: 24 fields, 25 expected
path-classes-fails:
	@mkdir -p $(PATHS_FAILS)
	cp $(PATHS_CASE) $(PATHS_FAILS)/intact.setup.tsv
	awk 'NR == 2 { sub(/\t[^\t]*$$/, "") } { print }' $(PATHS_CASE) > $(PATHS_FAILS)/damaged.setup.tsv
	! cmp -s $(PATHS_FAILS)/intact.setup.tsv $(PATHS_FAILS)/damaged.setup.tsv
	$(PYTHON) scripts/path_classes.py $(PATHS_FAILS)/intact.setup.tsv --out $(PATHS_FAILS)/intact.md
	! $(PYTHON) scripts/path_classes.py $(PATHS_FAILS)/damaged.setup.tsv --out $(PATHS_FAILS)/damaged.md \
		2> $(PATHS_FAILS)/damaged.log
	grep -x '$(PATHS_SHORT_LINE)' $(PATHS_FAILS)/damaged.log
