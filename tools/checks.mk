CHECK_SIMULATOR := poppy
CHECK_SIMULATOR_THREADS ?= 4
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS := build/checks/cells

# The kit's cell models name the regular threshold only. The low and super-low
# flavors are copies under their own names, made outside the repository.
CHECK_CELL_FILES := $(foreach vt,R L SL,$(foreach family,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
	SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(CHECK_CELLS)/$(vt)_asap7sc7p5t_$(family).v) $(CHECK_CELLS)/$(vt)_empty.v)

$(CHECK_CELL_FILES) &:
	mkdir -p $(CHECK_CELLS)
	for model in $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_CELL_MODELS)/empty.v; do \
		for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CHECK_CELLS)/$${vt}_$$(basename $$model); done; \
	done

CHECK_CELL_LIBRARIES = $(foreach file,$(CHECK_CELL_FILES),-v $(file))

# flip-flop and latch cells start from random levels, as at power-up, so that
# an unknown can only come from a source the bench names
CHECK_RANDOM_START := -initreg random:1

# a four-state run: log, bench top, sources and plusargs, the line that passes
# it, and further settings; cell models serve only what the sources leave open
define run_four_state
	@mkdir -p $(dir $(1))
	$(CHECK_SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(CHECK_SIMULATOR_THREADS) --top $(2) $(5) \
		$(3) $(CHECK_CELL_LIBRARIES) > $(1) 2>&1 || (tail -30 $(1); exit 1)
	@tail -6 $(1)
	@grep -q '^$(4)$$' $(1) || (echo "$(1) lacks the line '$(4)'"; exit 1)
endef

# a run that must fail, and for the reason given by a pattern of its log
define expect_four_state_failure
	@mkdir -p $(dir $(1))
	@if $(CHECK_SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(CHECK_SIMULATOR_THREADS) --top $(2) $(5) \
		$(3) $(CHECK_CELL_LIBRARIES) > $(1) 2>&1; then tail -10 $(1); echo "$(1): the run passed on a bad input"; exit 1; fi
	@grep -E '$(4)' $(1) | head -5
	@grep -qE '$(4)' $(1) || (tail -30 $(1); echo "$(1): the run failed, but not as expected"; exit 1)
	@echo "$(1): failed as expected"
endef

# A run for activity: the design in two states from a random start, as in the
# sign-off's activity run, so that a register without reset counts from its
# start value there too. Unpacked arrays go into the dump as well, so that
# every register of the synthesis record is found in it.
CHECK_ACTIVITY_RUN := --two-state=random:1 --two-state-module ufd_top +vcd_arrays
