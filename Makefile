SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

.PHONY: all test cases cases-check model-test bench-tile bench-top early ci signoff views clean

all: test

# generated vectors
cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# function checks of both levels
bench-tile:
	signoff run signoff/ufd_tile.toml --only lock,design,bench

bench-top:
	signoff run signoff/ufd_top.toml --only lock,design,bench

include flow/flow.mk
include flow/views.mk
-include murphi/model.mk
include checks.mk
include flow/paths.mk
include flow/budgets.mk

# the continuous-integration set
.PHONY: ci lock early-tile early-top
lock:
	signoff lock

early-tile: $(TILE_BUILD)/place.def
	signoff run signoff/ufd_tile.toml --early $(TILE_BUILD)/place.def --out build/early/ufd_tile

early-top: $(TOP_BUILD)/place.def
	signoff run signoff/ufd_top.toml --early $(TOP_BUILD)/place.def --out build/early/ufd_top

ci: model-test cases-check lock
	$(MAKE) -j3 ci-tile ci-top ci-flow

# function checks of each level, and the flow's early part, side by side
.PHONY: ci-tile ci-top ci-flow
ci-tile:
	signoff run signoff/ufd_tile.toml --only lock,design,bench,mutants,coverage
ci-top:
	signoff run signoff/ufd_top.toml --only lock,design,bench,mutants,coverage
ci-flow:
	$(MAKE) place-tile equiv-tile check-floorplan check-floorplan-fails early-tile early-top FLOORPLAN_TOP=$(TOP_BUILD)
	$(MAKE) check-spares check-spares-fails SPARES_STAGE=place
	$(MAKE) check-xprop check-xprop-fails check-slvt-fails check-ir-split-fails check-clocks-fails check-gating check-gating-fails

# every level from its sources to GDS, the whole sign-off of each level with
# its figures written to runs/signoff.csv, and the project's own checks;
# outside CI, and a failure stops none of the rest
signoff:
	$(MAKE) final-tile abstract-tile final-top views
	status=0; \
	signoff run signoff/ufd_tile.toml --record || status=1; \
	signoff run signoff/ufd_top.toml --record || status=1; \
	$(MAKE) -k equiv-tile-final check-floorplan check-floorplan-fails check-spares check-spares-fails checks checks-fail \
		flat-timing flat-timing-fails path-agreement path-agreement-fails \
		|| status=1; \
	exit $$status
