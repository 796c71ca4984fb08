# Hand-off views of the routed block, built from the final database and the
# sign-off run that judged it. Included by the top Makefile.

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_ODB = $(FLOW_DIR)/final.odb
HANDOFF_SIGNOFF ?= build/signoff/$(FLOW_DESIGN)
# Name of the sign-off run, written into the SDC headers (for example signoff-3)
HANDOFF_RUN ?=
HANDOFF_THREADS ?= 2
KIT_TECH_LEF = $(KIT_PLATFORM)/lef/sg13g2_tech.lef

# kit corner and sign-off corner
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_SPEF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES = func shift

HANDOFF_INPUTS = $(HANDOFF_ODB) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(HANDOFF_SIGNOFF)/report.json \
  $(HANDOFF_SIGNOFF)/layout/final.pg.v $(KIT_TECH_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(lastword $(subst :, ,$(corner))).spef)

HANDOFF_ENV = FLOW_ROOT=$(CURDIR) FLOW_DESIGN=$(FLOW_DESIGN) FLOW_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_ODB=$(abspath $(HANDOFF_ODB))

.PHONY: handoff abstract-check-selftest

# Every step stops the recipe on failure. The rules check alone may report a
# broken rule: its report is a view of its own and goes to the chip as it is.
handoff: gds
	@for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef \
	  $(HANDOFF_DIR)/rules

# GDS, as sign-off judged it
	sha=$$(sha256sum $(FLOW_DIR)/final.gds | cut -d' ' -f1); \
	  grep -q "\"$(FLOW_DIR)/final.gds\": \"$$sha\"" $(HANDOFF_SIGNOFF)/report.json \
	  || { echo "handoff: $(HANDOFF_SIGNOFF)/report.json judged another GDS than $(FLOW_DIR)/final.gds"; exit 1; }
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(FLOW_DESIGN).gds

# netlists and the abstract's pins
	env $(HANDOFF_ENV) HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/netlist/$(FLOW_DESIGN).v \
	  HANDOFF_PINS=$(abspath $(HANDOFF_WORK))/pins.lef \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/stages/handoff_views.tcl \
	  > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	cp $(HANDOFF_SIGNOFF)/layout/final.pg.v $(HANDOFF_DIR)/netlist/$(FLOW_DESIGN)_lvs.v

# abstract with the reserved tracks open, and its check
	$(PYTHON_EXE) scripts/handoff_abstract.py --pins $(HANDOFF_WORK)/pins.lef --tech $(KIT_TECH_LEF) \
	  --def $(FLOW_DIR)/final.def $(HANDOFF_DIR)/$(FLOW_DESIGN).lef
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(FLOW_DESIGN).lef --gds $(FLOW_DIR)/final.gds \
	  --def $(FLOW_DIR)/final.def --tech $(KIT_TECH_LEF) --report $(HANDOFF_DIR)/abstract_check.rpt > /dev/null \
	  || { tail -8 $(HANDOFF_DIR)/abstract_check.rpt; exit 1; }

# SDC per mode and corner, and the drivers left out for the timing models
	for corner in $(HANDOFF_CORNERS); do \
	  kit=$${corner%%:*}; \
	  for mode in $(HANDOFF_MODES); do \
	    $(PYTHON) scripts/handoff_sdc.py --sdc constraints/$$mode.sdc --mode $$mode --corner $$kit \
	      --report $(HANDOFF_SIGNOFF)/report.json --odb $(HANDOFF_ODB) --run "$(HANDOFF_RUN)" \
	      --out $(HANDOFF_DIR)/sdc/$(FLOW_DESIGN)_$${mode}_$${corner#*:}.sdc || exit 1; \
	  done; \
	  $(PYTHON) scripts/handoff_sdc.py --sdc constraints/func.sdc --mode func --corner $$kit \
	    --report $(HANDOFF_SIGNOFF)/report.json --odb $(HANDOFF_ODB) --run "$(HANDOFF_RUN)" --no-driving-cell \
	    --out $(HANDOFF_WORK)/model_$${corner#*:}.sdc || exit 1; \
	done

# Liberty models, one session per corner, each timed through a wrapper
	for corner in $(HANDOFF_CORNERS); do \
	  kit=$${corner%%:*}; name=$${corner#*:}; \
	  env $(HANDOFF_ENV) HANDOFF_CORNER=$$kit HANDOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF))/parasitics/$$name.spef \
	    HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_WORK))/model_$$name.sdc \
	    HANDOFF_PORT_SDC=$(abspath $(HANDOFF_DIR))/sdc/$(FLOW_DESIGN)_func_$$name.sdc \
	    HANDOFF_LIB=$(abspath $(HANDOFF_DIR))/lib/$(FLOW_DESIGN)_$$name.lib \
	    HANDOFF_PORTS=$(abspath $(HANDOFF_WORK))/ports_$$name.txt \
	    openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/stages/handoff_liberty.tcl \
	    > $(HANDOFF_WORK)/liberty_$$name.log 2>&1 || { tail -20 $(HANDOFF_WORK)/liberty_$$name.log; exit 1; }; \
	  $(PYTHON) scripts/check_liberty.py --lib $(HANDOFF_DIR)/lib/$(FLOW_DESIGN)_$$name.lib \
	    --cells $(KIT_PLATFORM)/lib/sg13g2_stdcell_$$name.lib --netlist $(HANDOFF_DIR)/netlist/$(FLOW_DESIGN).v \
	    --sdc $(HANDOFF_DIR)/sdc/$(FLOW_DESIGN)_func_$$name.sdc --own $(HANDOFF_WORK)/ports_$$name.txt \
	    --work $(HANDOFF_WORK)/wrapper_$$name --threads $(HANDOFF_THREADS) \
	    --report $(HANDOFF_DIR)/lib/liberty_check_$$name.rpt > /dev/null \
	    || { tail -12 $(HANDOFF_DIR)/lib/liberty_check_$$name.rpt; exit 1; }; \
	done

# SPEF as sign-off extracted it
	for name in $(HANDOFF_SPEF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/parasitics/$$name.spef $(HANDOFF_DIR)/spef/$(FLOW_DESIGN)_$$name.spef || exit 1; \
	done

# rules script, the settings it reads, and its report on the final database
	cp scripts/check_manufacturing.py flow/$(FLOW_DESIGN)/setup.tcl flow/$(FLOW_DESIGN)/clock.tcl $(HANDOFF_DIR)/rules/
	openroad -python -no_splash -exit scripts/check_manufacturing.py --odb $(HANDOFF_ODB) \
	  --report $(HANDOFF_DIR)/rules/manufacturing.rpt > $(HANDOFF_WORK)/rules.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "handoff: the rules check reports a broken rule, see $(HANDOFF_DIR)/rules/manufacturing.rpt"; \
	  elif [ $$status -ne 0 ]; then tail -20 $(HANDOFF_WORK)/rules.log; exit 1; fi

	cd $(HANDOFF_DIR) && find . -path ./work -prune -o -type f -print | sort | sed 's|^\./||' | xargs sha256sum > SHA256SUMS
	@echo "handoff: views in $(HANDOFF_DIR)"

# The abstract check must reject a bad abstract: exit status 1, with the
# obstruction on the reserved tracks, the TopMetal2 shapes and the uncovered
# Metal4 each reported.
abstract-check-selftest: gds
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/check_abstract.py --lef tests/cases/abstract_bad.lef --gds $(FLOW_DIR)/final.gds \
	  --def $(FLOW_DIR)/final.def --tech $(KIT_TECH_LEF) --report $(HANDOFF_WORK)/abstract_bad.rpt > /dev/null; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "abstract-check-selftest: exit status $$status, expected 1"; exit 1; fi
	grep -q "abstract shapes on reserved Metal5 tracks" $(HANDOFF_WORK)/abstract_bad.rpt
	grep -q "abstract shapes on TopMetal2" $(HANDOFF_WORK)/abstract_bad.rpt
	grep -q "pieces of Metal4 lie outside" $(HANDOFF_WORK)/abstract_bad.rpt
	@echo "abstract-check-selftest: the bad abstract is rejected"
