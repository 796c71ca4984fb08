# Block flow through global routing, included by the top Makefile

FLOW_DESIGN ?= gfast_fec
FLOW_DIR ?= build/flow
FLOW_RTL_DIR ?= rtl
FLOW_THREADS ?= 8
PYTHON_EXE ?= python3

# Yosys's ABC can hang with a long TMPDIR, so the tools get /tmp.
FLOW_ENV = FLOW_ROOT=$(CURDIR) FLOW_DESIGN=$(FLOW_DESIGN) FLOW_DIR=$(abspath $(FLOW_DIR)) \
  FLOW_RTL_DIR=$(abspath $(FLOW_RTL_DIR)) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
FLOW_SETUP = flow/lib/kit.tcl flow/$(FLOW_DESIGN)/setup.tcl
FLOW_LIB = $(FLOW_SETUP) flow/lib/stage.tcl
FLOW_SETTINGS = $(FLOW_DESIGN) threads=$(FLOW_THREADS) $(shell yosys -V) $(shell openroad -version)

# $(call flow_sum,files): checksum of the files and settings. A stage reruns only
# when the content of its inputs changes: the checksum file is rewritten only when
# it differs, so the fresh dates of a new checkout rebuild nothing.
flow_sum = mkdir -p $(@D) && { sha256sum $(1); echo '$(FLOW_SETTINGS)'; } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call flow_run,tool command,stage): run a stage, keep its log, show its end on failure
flow_run = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && \
  start=$$(date +%s) && \
  if $(FLOW_ENV) $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1; then \
    echo "$(2): $$(( $$(date +%s) - start )) s"; \
  else \
    rm -f $@; tail -30 $(FLOW_DIR)/logs/$(2).log; echo "$(2) failed, see $(FLOW_DIR)/logs/$(2).log"; exit 1; \
  fi

OPENROAD_STAGE = openroad -exit -no_init -no_splash flow/stages/$(1).tcl

.PHONY: synth floorplan global_place place place-check cts global_route place-picture flow-clean

PLACE_ODB = $(FLOW_DIR)/place.odb
PLACE_DEF = $(FLOW_DIR)/place.def

synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
global_place: $(FLOW_DIR)/global_place.odb
place: $(PLACE_ODB)

$(FLOW_DIR)/%.sum: FORCE
	@$(call flow_sum,$(FLOW_STAGE_INPUTS_$*))

FLOW_STAGE_INPUTS_synth = $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv)) flow/stages/synth.tcl flow/lib/module_table.py \
  $(FLOW_SETUP)
FLOW_STAGE_INPUTS_synth_odb = flow/stages/synth_odb.tcl $(FLOW_LIB)
FLOW_STAGE_INPUTS_floorplan = flow/stages/floorplan.tcl flow/$(FLOW_DESIGN)/floorplan.tcl $(FLOW_LIB)
FLOW_STAGE_INPUTS_scan = flow/stages/scan.tcl $(FLOW_LIB)
FLOW_STAGE_INPUTS_pdn = flow/stages/pdn.tcl flow/$(FLOW_DESIGN)/pdn.tcl $(FLOW_LIB)
FLOW_STAGE_INPUTS_global_place = flow/stages/global_place.tcl flow/$(FLOW_DESIGN)/ram_registers.tcl constraints/func.sdc $(FLOW_LIB)
FLOW_STAGE_INPUTS_stitch = flow/stages/stitch.tcl $(FLOW_LIB)
FLOW_STAGE_INPUTS_place = flow/stages/place.tcl flow/lib/unit_paths.tcl constraints/func.sdc $(FLOW_LIB)
FLOW_STAGE_INPUTS_cts = flow/stages/cts.tcl flow/$(FLOW_DESIGN)/clock.tcl constraints/func.sdc $(FLOW_LIB)
FLOW_STAGE_INPUTS_global_route = flow/stages/global_route.tcl flow/$(FLOW_DESIGN)/clock.tcl constraints/func.sdc \
  $(FLOW_LIB)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sum
	@$(call flow_run,yosys -c flow/stages/synth.tcl,synth)

$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.v $(FLOW_DIR)/synth_odb.sum
	@$(call flow_run,$(call OPENROAD_STAGE,synth_odb),synth_odb)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.odb $(FLOW_DIR)/floorplan.sum
	@$(call flow_run,$(call OPENROAD_STAGE,floorplan),floorplan)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/scan.sum
	@$(call flow_run,$(call OPENROAD_STAGE,scan),scan)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb $(FLOW_DIR)/pdn.sum
	@$(call flow_run,$(call OPENROAD_STAGE,pdn),pdn)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/global_place.sum
	@$(call flow_run,$(call OPENROAD_STAGE,global_place),global_place)

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/global_place.odb $(FLOW_DIR)/stitch.sum
	@$(call flow_run,$(call OPENROAD_STAGE,stitch),stitch)

$(PLACE_ODB): $(FLOW_DIR)/stitch.odb $(FLOW_DIR)/place.sum
	@$(call flow_run,$(call OPENROAD_STAGE,place),place)

cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb

$(FLOW_DIR)/cts.odb: $(PLACE_ODB) $(FLOW_DIR)/cts.sum
	@$(call flow_run,$(call OPENROAD_STAGE,cts),cts)

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/global_route.sum
	@$(call flow_run,$(call OPENROAD_STAGE,global_route),global_route)

# Layout picture of the placed block, outside CI
place-picture: $(FLOW_DIR)/reports/place.png

$(FLOW_DIR)/reports/place.png: $(PLACE_ODB) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PLACE_DEF) --out $@

# Unconstrained endpoints, names that match nothing, illegal macros, unconnected
# supplies and the grid, from the stages' reports
place-check: place
	tclsh flow/check_reports.tcl $(FLOW_DIR)/reports

flow-clean:
	rm -rf $(FLOW_DIR)

FORCE:

# Routing and hand-off views
.PHONY: route closure trunks eco reserved final gds
FLOW_STAGE_INPUTS_route = flow/stages/route.tcl flow/$(FLOW_DESIGN)/route.tcl flow/$(FLOW_DESIGN)/clock.tcl $(FLOW_LIB)
FLOW_STAGE_INPUTS_extract = flow/stages/extract.tcl $(FLOW_LIB)
FLOW_STAGE_INPUTS_closure1 = flow/stages/closure.tcl flow/stages/held_route.py flow/$(FLOW_DESIGN)/route.tcl \
  flow/$(FLOW_DESIGN)/closure.tcl flow/$(FLOW_DESIGN)/clock.tcl constraints/func.sdc $(FLOW_LIB)
FLOW_STAGE_INPUTS_closure2 = $(FLOW_STAGE_INPUTS_closure1)
FLOW_STAGE_INPUTS_closure3 = $(FLOW_STAGE_INPUTS_closure1)
FLOW_STAGE_INPUTS_trunks = flow/stages/held_route.py flow/stages/trunk_fallback.py flow/$(FLOW_DESIGN)/route.tcl flow/$(FLOW_DESIGN)/closure.tcl \
  flow/$(FLOW_DESIGN)/clock.tcl constraints/func.sdc $(FLOW_LIB)
FLOW_STAGE_INPUTS_eco = flow/stages/hold_eco.tcl flow/stages/held_route.py flow/$(FLOW_DESIGN)/route.tcl \
  flow/$(FLOW_DESIGN)/closure.tcl flow/$(FLOW_DESIGN)/clock.tcl constraints/func.sdc $(FLOW_LIB)
FLOW_STAGE_INPUTS_reserved = flow/stages/obstruction_nets.py flow/stages/held_route.py flow/$(FLOW_DESIGN)/route.tcl \
  flow/$(FLOW_DESIGN)/closure.tcl flow/$(FLOW_DESIGN)/clock.tcl constraints/func.sdc $(FLOW_LIB)
FLOW_STAGE_INPUTS_final = flow/stages/final.tcl constraints/func.sdc $(FLOW_LIB)

route: $(FLOW_DIR)/route.odb
closure: $(FLOW_DIR)/closure3.odb
trunks: $(FLOW_DIR)/trunks.odb
eco: $(FLOW_DIR)/eco.odb
reserved: $(FLOW_DIR)/reserved.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/global_route.odb $(FLOW_DIR)/route.sum
	@$(call flow_run,$(call OPENROAD_STAGE,route),route)

$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb $(FLOW_DIR)/extract.sum
	@$(call flow_run,$(call OPENROAD_STAGE,extract),extract)

# Closure rounds on the routed database: each repairs what the extraction of
# the previous round's wires shows (round 1 reads the routed database's),
# routes only what changed with every other net held, and extracts its own
# result for the next. A round whose start already meets setup and hold
# changes nothing.
HELD_ROUTE = openroad -python -no_splash -exit -threads $(FLOW_THREADS) flow/stages/held_route.py

$(FLOW_DIR)/closure1.odb: $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef $(FLOW_DIR)/closure1.sum
	@$(call flow_run,env CLOSURE_ROUND=1 $(call OPENROAD_STAGE,closure),closure1)
	@$(call flow_run,$(HELD_ROUTE) --input closure1_repair --output closure1 --start-nets $(FLOW_DIR)/closure1_nets.txt,closure1_route)

$(FLOW_DIR)/closure2.odb: $(FLOW_DIR)/closure1.odb $(FLOW_DIR)/closure2.sum
	@$(call flow_run,env CLOSURE_ROUND=2 $(call OPENROAD_STAGE,closure),closure2)
	@$(call flow_run,$(HELD_ROUTE) --input closure2_repair --output closure2 --start-nets $(FLOW_DIR)/closure2_nets.txt,closure2_route)

$(FLOW_DIR)/closure3.odb: $(FLOW_DIR)/closure2.odb $(FLOW_DIR)/closure3.sum
	@$(call flow_run,env CLOSURE_ROUND=3 $(call OPENROAD_STAGE,closure),closure3)
	@$(call flow_run,$(HELD_ROUTE) --input closure3_repair --output closure3 --start-nets $(FLOW_DIR)/closure3_nets.txt,closure3_route)

# The pass over all nets reroutes the clock trunks with pin-access jogs on
# Metal2 and Metal3, so the trunks are routed again on Metal4 and Metal5 with
# every other net held, and then the nets that they meet. A trunk still in
# violation after the last pass is routed again with the signal nets of its
# markers, and every signal net within 20 um (then 40 um) of a marker, taken
# away, and those nets are then routed around it; on every layer only if that
# leaves a marker (flow/stages/trunk_fallback.py).
$(FLOW_DIR)/trunks.odb: $(FLOW_DIR)/closure3.odb $(FLOW_DIR)/trunks.sum
	@$(call flow_run,sh -c '$(HELD_ROUTE) || $(PYTHON_EXE) flow/stages/trunk_fallback.py',trunks)

# Hold ECO on the extracted wires of the trunk stage's database: hold repair
# alone, so that unchanged nets keep their extracted parasitics, then the
# changed nets routed with every other net held (flow/stages/hold_eco.tcl).
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/trunks.odb $(FLOW_DIR)/eco.sum
	@$(call flow_run,$(call OPENROAD_STAGE,hold_eco),eco)
	@$(call flow_run,$(HELD_ROUTE) --input eco_repair --output eco --start-nets $(FLOW_DIR)/eco_nets.txt,eco_route)

# The router can leave a signal net's wrong-way jog across a reserved Metal5
# track (run route-11: net20469 at the top edge of lane 0's codeword RAM,
# two shorts with the track's obstruction in the route stage's own report),
# and no later stage routes that net again. So every signal net with a shape
# on a block obstruction is routed again with every other net held.
$(FLOW_DIR)/reserved.odb: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/reserved.sum
	@$(call flow_run,openroad -python -no_splash -exit flow/stages/obstruction_nets.py \
	  --odb $(abspath $(FLOW_DIR))/eco.odb --nets $(abspath $(FLOW_DIR))/reserved_nets.txt,reserved_nets)
	@$(call flow_run,$(HELD_ROUTE) --input eco --output reserved --start-nets $(FLOW_DIR)/reserved_nets.txt,reserved)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/reserved.odb $(FLOW_DIR)/final.sum
	@$(call flow_run,$(call OPENROAD_STAGE,final),final)

# The GDS is streamed by the flow's own KLayout scripts. LEF paths in the
# technology file are written absolute, because KLayout reads them relative to
# the DEF otherwise and drops the vias with only a warning.
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
FLOW_STAGE_INPUTS_gds = flow/flow.mk
# The SRAMs' GDS holds these bit-cell kit cells empty, as the flow's platform allows.
KIT_SRAM_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/gds.sum
	@$(call flow_run,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_PLATFORM)/sg13g2.lyt --output $(abspath $(FLOW_DIR))/klayout.lyt \
	  --lef-files $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(FLOW_MACROS),$(KIT_SRAM)/lef/$(macro).lef) \
	  --reference-dir $(abspath $(FLOW_DIR)) --map-files $(KIT_PLATFORM)/sg13g2.map,klayout_tech)
	@$(call flow_run,GDS_ALLOW_EMPTY='$(KIT_SRAM_EMPTY)' klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(abspath $(FLOW_DIR))/final.def \
	  -rd in_files="$(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(FLOW_MACROS),$(KIT_SRAM)/gds/$(macro).gds)" \
	  -rd seal_file="" -rd out_file=$(abspath $(FLOW_DIR))/final.gds -rd tech_file=$(abspath $(FLOW_DIR))/klayout.lyt \
	  -rd layer_map=$(KIT_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py,gds)
