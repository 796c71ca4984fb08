# gfast_fec: make targets for the block
SHELL := /bin/bash
.DEFAULT_GOAL := place

PYTHON ?= python3
SIGNOFF_JOBS ?= 12
CONFIG := signoff/gfast_fec.toml

include flow/flow.mk
-include model/model.mk

.PHONY: ci bench early floorplan-check model-test signoff

# checks of every landing
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

early: place
	signoff run $(CONFIG) --early $(PLACE_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/early

floorplan-check: place
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(PLACE_DEF) --settings flow/gfast_fec/setup.tcl

model-test:
	$(PYTHON) -m pytest -q model

ci: model-test bench place-check early floorplan-check

# Whole sign-off, outside CI. The flow stops at global route so far, so the checks that need the
# routed database and the GDS fail until those stages exist.
signoff: global_route
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gfast_fec
