SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
FLOW_THREADS ?= 12

# synthesis of one level: top, output folder, sources, SDC, kept modules,
# black boxes, macro libraries, reset inputs
define run_synthesis
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_KEEP="$(5)" \
	SYNTH_BLACKBOX="$(6)" SYNTH_MACRO_LIBS="$(7)" SYNTH_RESETS="$(8)" SYNTH_THREADS=$(FLOW_THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	cp $(2)/synth.v $(2)/../synth.v
endef

# one layout stage: script, build folder, log, extra settings
define run_layout
	mkdir -p $(2)
	$(4) FLOW_BUILD=$(2) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=tools/hooks $(LAYOUT) -exit $(1) > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef

# equivalence of a layout's netlist with the RTL, scan held off: top, netlist,
# synthesis stages, work folder, clocks, resets, black boxes, libraries, sources
KIT_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)))
define run_equivalence
	SYNTH_THREADS=$(FLOW_THREADS) sh tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" $(KIT_SS_LIBS) $(8) -- $(9)
endef
