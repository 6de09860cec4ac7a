.PHONY: check-budgets check-budgets-fails

# final layouts of both levels; the tile's folder also holds its LEF and Liberty views
BUDGETS_TOP ?= $(TOP_FINAL)
BUDGETS_TILE ?= $(TILE_BUILD)
BUDGETS_OUT ?= build/budgets

# The top's share of every tile port path, in ps. It must equal spine_share in
# the tile's func constraints, 60% of the 1,000 ps period.
BUDGETS_SPINE_SHARE ?= 600

BUDGETS_INPUTS = $(BUDGETS_TOP)/final.odb $(addprefix $(BUDGETS_TILE)/,final.odb ufd_tile.lef ufd_tile_ss.lib) \
	constraints/ufd_top/func.sdc constraints/ufd_tile/func.sdc

# The tile's mean clock insertion at ss comes from its own clock tree report.
# Only that figure is read here, so a miss of the port-register window, which
# check-clocks judges, does not stop the check. Its constraints are read
# without their port drivers: in the top the tile's clock pin is driven by a
# leaf of the top's tree, whose delay the pin's arrival already holds, and
# the buffer that the tile's constraints put ahead of it added 33 ps.
budgets_tile_clock = FLOW_BUILD=$(BUDGETS_OUT) FLOW_THREADS=$(FLOW_THREADS) CLOCK_LEVEL=ufd_tile CLOCK_CORNER=ss \
	CLOCK_DB=$(BUDGETS_TILE)/final.odb CLOCK_SDC=$(BUDGETS_OUT)/ufd_tile_undriven.sdc \
	CLOCK_REPORT=$(BUDGETS_OUT)/ufd_tile_ss.rpt $(LAYOUT) -exit scripts/clock_tree.tcl > $(BUDGETS_OUT)/ufd_tile_ss.log 2>&1

# the top at ss in func mode, each tile by its abstract
budgets_top = FLOW_BUILD=$(BUDGETS_OUT) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=tools/hooks BUDGETS_TOP_DB=$(BUDGETS_TOP)/final.odb \
	BUDGETS_TILE=$(BUDGETS_TILE) BUDGETS_TILE_CLOCK=$(BUDGETS_OUT)/ufd_tile_ss.rpt BUDGETS_SDC=constraints/ufd_top/func.sdc \
	BUDGETS_SHARE=$(BUDGETS_SPINE_SHARE) $(LAYOUT) -exit scripts/check_budgets.tcl > $(BUDGETS_OUT)/ufd_top_ss.log 2>&1

check-budgets:
	$(call check_inputs,$(BUDGETS_INPUTS))
	@mkdir -p $(BUDGETS_OUT)
	rm -f $(addprefix $(BUDGETS_OUT)/,ufd_tile_ss.rpt budgets.tsv summary.txt worst.rpt)
	grep -v '^set_driving_cell' constraints/ufd_tile/func.sdc > $(BUDGETS_OUT)/ufd_tile_undriven.sdc
	$(budgets_tile_clock) || grep -q '^clock clk corner ss .*insertion_mean_ps' $(BUDGETS_OUT)/ufd_tile_ss.rpt \
		|| (tail -20 $(BUDGETS_OUT)/ufd_tile_ss.log; exit 1)
	$(budgets_top) || (tail -20 $(BUDGETS_OUT)/ufd_top_ss.log; exit 1)
	@cat $(BUDGETS_OUT)/summary.txt
	$(PYTHON) scripts/check_budgets.py $(BUDGETS_OUT)/budgets.tsv --budget $(BUDGETS_SPINE_SHARE)

# Rows of release 1.3's table: it must fail on u_tile_6's west halo output,
# pass once every share over the budget is set 1 ps under it, and a copy with
# one line cut short of its last field must be refused.
BUDGETS_FAILS = $(BUDGETS_OUT)/fails
BUDGETS_CASE := tests/cases/budgets/release_1_3.tsv
BUDGETS_OVER_LINE = check_budgets: FAIL u_tile_6/halo_w_o_data[7]: share 797.1 ps, over the 600 ps budget by 197.1 ps,\
	leg 664.8 ps to u_spine/g_east_west[4].u_link.to_a_data[7]$$_DFFE_PP_ (102 of 143 pins over)
BUDGETS_SHORT_LINE = check_budgets: FAIL $(BUDGETS_FAILS)/damaged.tsv:3: 10 fields, 11 expected
budgets_judge = $(PYTHON) scripts/check_budgets.py $(1) --budget $(BUDGETS_SPINE_SHARE) > $(2) 2>&1

check-budgets-fails:
	@mkdir -p $(BUDGETS_FAILS)
	! $(call budgets_judge,$(BUDGETS_CASE),$(BUDGETS_FAILS)/release.log)
	grep -xF '$(BUDGETS_OVER_LINE)' $(BUDGETS_FAILS)/release.log
	awk -F'\t' -v OFS='\t' -v budget=$(BUDGETS_SPINE_SHARE) '!/^#/ && $$8 ~ /^[0-9.]+$$/ && $$8 > budget \
		{ $$8 = sprintf("%.1f", budget - 1); $$10 = "1.0" } { print }' $(BUDGETS_CASE) > $(BUDGETS_FAILS)/under.tsv
	! cmp -s $(BUDGETS_CASE) $(BUDGETS_FAILS)/under.tsv
	$(call budgets_judge,$(BUDGETS_FAILS)/under.tsv,$(BUDGETS_FAILS)/under.log) || (cat $(BUDGETS_FAILS)/under.log; exit 1)
	grep '^check_budgets: PASS ' $(BUDGETS_FAILS)/under.log
	awk 'NR == 3 { sub(/\t[^\t]*$$/, "") } { print }' $(BUDGETS_CASE) > $(BUDGETS_FAILS)/damaged.tsv
	! cmp -s $(BUDGETS_CASE) $(BUDGETS_FAILS)/damaged.tsv
	! $(call budgets_judge,$(BUDGETS_FAILS)/damaged.tsv,$(BUDGETS_FAILS)/damaged.log)
	grep -xF '$(BUDGETS_SHORT_LINE)' $(BUDGETS_FAILS)/damaged.log
