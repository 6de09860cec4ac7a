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
paths_session = FLOW_BUILD=$(PATHS_OUT) FLOW_THREADS=4 FLOW_HOOKS=tools/hooks ENDPOINTS_LEVEL=$(1) ENDPOINTS_MODE=$(2) ENDPOINTS_CORNER=$(3) \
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

# the top's worst paths clear of the tiles, timed on the top alone with the
# tile's views and again flat, each mode at SS and FF; the sign-off's reading
# of the same endpoints is listed beside them where its run is there
.PHONY: path-agreement path-agreement-fails
AGREE_OUT := build/agreement
AGREE_SIGNOFF ?= build/signoff/ufd_top
AGREE_RUNS := $(foreach mode,$(TOP_MODES),$(foreach corner,ss ff,$(mode)_$(corner)))
agree_session = FLOW_BUILD=$(2) FLOW_THREADS=4 FLOW_HOOKS=tools/hooks AGREE_LEVEL=$(1) AGREE_MODE=$(3) AGREE_CORNER=$(4) \
	AGREE_SDC="$(top_sdc_$(3))" AGREE_TILE_VIEWS=$(TILE_VIEWS_DIR) AGREE_TOP_VIEWS=$(TOP_VIEWS_DIR) AGREE_TOP_DB=$(TOP_FINAL)/final.odb $(6) \
	$(LAYOUT) -exit scripts/path_agreement.tcl > $(2)/$(1)_$(3)_$(4)$(5).log 2>&1 || { tail -5 $(2)/$(1)_$(3)_$(4)$(5).log; exit 1; }

# The top's worst paths timed flat, and the flat run's worst on the top.
# In each pair of files the second times the first's paths again.
.SECONDARY: $(foreach run,$(AGREE_RUNS),$(foreach name,top flat flat_own top_back,$(AGREE_OUT)/$(name)_$(run).tsv))
$(AGREE_OUT)/top_%.tsv: $(TILE_VIEW_FILES) $(TOP_VIEW_FILES) scripts/path_agreement.tcl tools/hooks/timing_model.tcl
	@mkdir -p $(AGREE_OUT)
	$(call agree_session,top,$(AGREE_OUT),$(call flat_mode,$*),$(call flat_corner,$*),,AGREE_LIST=$@)
$(AGREE_OUT)/flat_%.tsv $(AGREE_OUT)/flat_own_%.tsv &: $(AGREE_OUT)/top_%.tsv
	$(call agree_session,flat,$(AGREE_OUT),$(call flat_mode,$*),$(call flat_corner,$*),,\
		AGREE_PATHS=$< AGREE_TIMED=$(AGREE_OUT)/flat_$*.tsv AGREE_LIST=$(AGREE_OUT)/flat_own_$*.tsv)
$(AGREE_OUT)/top_back_%.tsv: $(AGREE_OUT)/flat_own_%.tsv
	$(call agree_session,top,$(AGREE_OUT),$(call flat_mode,$*),$(call flat_corner,$*),_back,AGREE_PATHS=$< AGREE_TIMED=$@)

path-agreement: $(foreach run,$(AGREE_RUNS),$(AGREE_OUT)/flat_$(run).tsv $(AGREE_OUT)/top_back_$(run).tsv) \
		scripts/path_agreement.py
	$(PYTHON) scripts/path_agreement.py --folder $(AGREE_OUT) --runs $(AGREE_RUNS) \
		$(if $(wildcard $(AGREE_SIGNOFF)/timing),--signoff $(AGREE_SIGNOFF)) --out $(AGREE_OUT)/agreement.md

# the flat run of func at SS again with the timer's model of inputs that
# switch together, which the database's session does not apply alike: the
# flat run's own worst paths then read worse than on the top
AGREE_FAILS = $(AGREE_OUT)/fails
path-agreement-fails: $(AGREE_OUT)/top_func_ss.tsv
	@mkdir -p $(AGREE_FAILS)
	cp $(AGREE_OUT)/top_func_ss.tsv $(AGREE_OUT)/top_func_ss.means $(AGREE_FAILS)/
	$(call agree_session,flat,$(AGREE_FAILS),func,ss,,TIMING_JOINT_INPUTS=1 AGREE_PATHS=$(AGREE_FAILS)/top_func_ss.tsv \
		AGREE_TIMED=$(AGREE_FAILS)/flat_func_ss.tsv AGREE_LIST=$(AGREE_FAILS)/flat_own_func_ss.tsv)
	$(call agree_session,top,$(AGREE_FAILS),func,ss,_back,AGREE_PATHS=$(AGREE_FAILS)/flat_own_func_ss.tsv \
		AGREE_TIMED=$(AGREE_FAILS)/top_back_func_ss.tsv)
	! $(PYTHON) scripts/path_agreement.py --folder $(AGREE_FAILS) --runs func_ss --out $(AGREE_FAILS)/joint.md \
		> $(AGREE_FAILS)/run.log 2>&1
	cat $(AGREE_FAILS)/run.log
	grep 'FAIL .* paths differ by more than 5.0 ps' $(AGREE_FAILS)/run.log
