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

# the continuous-integration set
.PHONY: ci lock early-tile early-top
lock:
	signoff lock

early-tile: $(TILE_BUILD)/place.def
	signoff run signoff/ufd_tile.toml --early $(TILE_BUILD)/place.def

early-top: $(TOP_BUILD)/place.def
	signoff run signoff/ufd_top.toml --early $(TOP_BUILD)/place.def

ci: model-test cases-check lock
	signoff run signoff/ufd_tile.toml --only lock,design,bench,mutants
	signoff run signoff/ufd_top.toml --only lock,design,bench,mutants
	$(MAKE) place-tile equiv-tile check-floorplan check-floorplan-fails early-tile early-top
	$(MAKE) check-xprop check-xprop-fails check-slvt-fails check-ir-split-fails
