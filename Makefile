# gfast_fec: make targets for the block
SHELL := /bin/bash
.DEFAULT_GOAL := place

PYTHON ?= python3
SIGNOFF_JOBS ?= 12
CONFIG := signoff/gfast_fec.toml

include flow/flow.mk
include flow/handoff.mk
-include model/model.mk

.PHONY: ci bench early floorplan-check model-test signoff

# checks of every landing
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

early: place
	signoff run $(CONFIG) --early $(PLACE_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/early

floorplan-check: place
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(PLACE_DEF) --settings flow/gfast_fec/setup.tcl \
	  --chains $(FLOW_DIR)/reports/scan_chains.rpt

model-test:
	$(PYTHON) -m pytest -q model

ci: model-test bench place-check early floorplan-check

# Own checks of the built block, each with its report under build/checks
CHECKS := build/checks
SIGNOFF_OUT := build/signoff/gfast_fec
FINAL_ODB := $(FLOW_DIR)/final.odb

.PHONY: scan-sim xprop-sim rules-check current-density clock-figures

scan-sim: gds
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/reports/scan_chains.rpt \
	  --out $(CHECKS)/scan

xprop-sim:
	$(PYTHON) scripts/xprop_sim.py --out $(CHECKS)/xprop

rules-check: gds
	openroad -python -no_splash -exit scripts/check_manufacturing.py --odb $(FINAL_ODB) --report $(CHECKS)/manufacturing.rpt

# Current density reads the segment currents of the sign-off run's IR analysis.
current-density:
	openroad -python -no_splash -exit scripts/current_density.py --ir $(SIGNOFF_OUT)/ir --odb $(FINAL_ODB) --report $(CHECKS)/current_density.rpt

clock-figures: gds
	for corner in slow fast; do \
	  env CLOCK_ODB=$(FINAL_ODB) CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS)/clock_$$corner.rpt \
	    $$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef 2>/dev/null | sed 's/^/CLOCK_SPEF=/') \
	    openroad -exit -no_init -no_splash scripts/clock_figures.tcl > $(CHECKS)/clock_$$corner.log 2>&1 || exit 1; \
	done

# Whole sign-off: the flow to GDS, the signoff command in full, then the own
# checks. Every step runs even when an earlier one fails, and the target fails
# at the end if any did. The own checks that read only the flow's database
# (scan, reset and rules) run beside the signoff command; current density, the
# clock figures (on its parasitics) and the hand-off views read its results and
# run after it.
SIGNOFF_STEP = echo "== $$step"; if $$step; then echo "ok    $$step"; else echo "FAIL  $$step"; fi

signoff: gds
	@mkdir -p $(CHECKS); \
	{ step="signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)"; $(SIGNOFF_STEP); } \
	  > $(CHECKS)/signoff_run.log 2>&1 & \
	for step in "$(MAKE) --no-print-directory scan-sim" "$(MAKE) --no-print-directory xprop-sim" \
	    "$(MAKE) --no-print-directory rules-check"; do \
	  $(SIGNOFF_STEP); \
	done > $(CHECKS)/own_checks.log 2>&1; \
	wait; \
	for step in "$(MAKE) --no-print-directory current-density" "$(MAKE) --no-print-directory clock-figures" \
	    "$(MAKE) --no-print-directory handoff"; do \
	  $(SIGNOFF_STEP); \
	done > $(CHECKS)/after_signoff.log 2>&1; \
	cat $(CHECKS)/signoff_run.log $(CHECKS)/own_checks.log $(CHECKS)/after_signoff.log | tee $(CHECKS)/signoff.log; \
	! grep -q "^FAIL  " $(CHECKS)/signoff.log
