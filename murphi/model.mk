MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := halo_merge root_table
MODEL_FAULTS := halo_merge:1 halo_merge:2 halo_merge:3 halo_merge:4 halo_merge:5 root_table:1 root_table:2 root_table:3 root_table:4 root_table:5

.PHONY: model model-faults

$(MODEL_BUILD)/%.c: murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# every model must end with no error inside the time limit
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then echo "$$name: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$$name: FAIL, see $$log"; grep -A 2 'error trace for' $$log | tail -n 1; exit 1; \
	  fi; \
	  echo "$$name: pass, $$states ($$seconds s wall)"; \
	done

# each broken variant must be caught, FAULT is set by rewriting its constant
model-faults:
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for variant in $(MODEL_FAULTS); do \
	  name=$${variant%%:*}; \
	  fault=$${variant##*:}; \
	  base=$(MODEL_BUILD)/$${name}_fault$$fault; \
	  sed "s/^  FAULT : 0;$$/  FAULT : $$fault;/" murphi/$$name.m > $$base.m; \
	  grep -q "^  FAULT : $$fault;$$" $$base.m || { echo "$$name: no FAULT constant"; exit 1; }; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$base.verifier > $$base.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q 'error trace for' $$base.log; then \
	    echo "$$name fault $$fault: FAIL, not caught"; exit 1; \
	  fi; \
	  echo "$$name fault $$fault: caught, $$(grep -A 2 'error trace for' $$base.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
