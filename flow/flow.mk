# Layout flow through OpenROAD-flow-scripts, included by the top Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ulm/base
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/ulm/base
FLOW_KEYS := $(FLOW_WORK)/keys
FLOW_THREADS ?= 8

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_OPENROAD := env ULM_VARS=$(FLOW_OBJECTS)/vars.tcl openroad -exit -no_init -threads $(FLOW_THREADS)

# stage inputs
FLOW_RTL = $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json)
FLOW_SYNTH_INPUTS := design.json $(FLOW_RTL) constraints/ulm_func.sdc flow/config.mk \
  flow/setup.tcl flow/banks.tcl flow/synth_banks.tcl
FLOW_FLOORPLAN_INPUTS := flow/layout.mk flow/outline.tcl flow/macros.tcl flow/tapcell.tcl \
  flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
FLOW_PLACE_INPUTS := flow/layout.mk flow/place_timing.tcl flow/place_repair.tcl flow/scan_stitch.tcl flow/clock_gates.tcl \
  flow/scan_tree.tcl
FLOW_CTS_INPUTS := flow/clock.mk flow/cts.tcl flow/cts_repair.tcl constraints/ulm_func.sdc
FLOW_ROUTE_INPUTS := flow/route.mk flow/global_route.tcl flow/route_layers.tcl
FLOW_ECO_INPUTS := flow/route.mk flow/eco.tcl flow/route_layers.tcl constraints/ulm_func.sdc
FLOW_TOOLS = $(shell yosys -V; openroad -version)

# Stage $(1) runs the ORFS targets $(4) unless its key matches the one that
# its result $(5) was built with. The key hashes the key of stage $(2), the
# contents of the files $(3), the tool versions and the cells barred here, so
# a new date alone never reruns a stage. A sixth argument, where given and
# not empty, is hashed into the key too.
flow_stage = $(call flow_stage_command,$(1),$(2),$(3),$(FLOW_ORFS) $(4),$(5))

flow_stage_command = @mkdir -p $(FLOW_KEYS); \
  sums=$$(cd $(FLOW_ROOT) && sha256sum $(3)) || exit 1; \
  key=$$(printf '%s\n' "$(FLOW_TOOLS)" "$(FLOW_DONT_USE)" "$$(cat $(FLOW_KEYS)/$(2).key 2>/dev/null)" "$$sums" $(if $(6),"$(6)") | sha256sum | cut -c1-16); \
  if [ -f $(5) ] && [ "$$key" = "$$(cat $(FLOW_KEYS)/$(1).key 2>/dev/null)" ]; then \
    echo "$(1): up to date, key $$key"; \
  else \
    rm -f $(FLOW_KEYS)/$(1).key; \
    ( $(4) ) && echo $$key > $(FLOW_KEYS)/$(1).key; \
  fi

.PHONY: synth floorplan gpl place cts grt route eco eco2 vt final clock-report hold-report flow-ci flow-checks floorplan-check floorplan-check-fails flow-report route-picture grt-probe

synth:
	$(call flow_stage,synth,none,$(FLOW_SYNTH_INPUTS),clean_synth do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_RESULTS)/1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb)

gpl: floorplan
	$(call flow_stage,gpl,floorplan,$(FLOW_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_RESULTS)/3_3_place_gp.odb)

place: gpl
	$(call flow_stage,place,gpl,$(FLOW_PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_RESULTS)/3_place.odb)

cts: place
	$(call flow_stage,cts,place,$(FLOW_CTS_INPUTS),do-cts,$(FLOW_RESULTS)/4_cts.odb)

grt: cts
	$(call flow_stage,grt,cts,$(FLOW_ROUTE_INPUTS),do-5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb)

# The routed database is kept as 5_4_routed.odb, which the ECO stage reads
# and writes back as 5_route.odb for the final stage.
route: grt
	$(call flow_stage_command,route,grt,$(FLOW_ROUTE_INPUTS),$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_routed.odb,$(FLOW_RESULTS)/5_4_routed.odb)

ECO_REPORTS := $(FLOW_WORK)/eco
ECO2_REPORTS := $(FLOW_WORK)/eco2
include $(FLOW_ROOT)/flow/eco.mk
FLOW_ECO2_INPUTS := $(FLOW_ECO_INPUTS) flow/eco.mk

# ULM_ECO_SKIP=reason passes the routed database on unrepaired, and the
# reason is part of the stage's key.
ULM_ECO_SKIP ?=

# One ECO round: $(1) input database, $(2) its detailed routing report,
# $(3) reports folder, $(4) round (1 or 2, whose margins flow/route.mk
# and flow/eco.mk give). The round writes 5_route.odb and 5_route.sdc.
eco_round = mkdir -p $(3) && env ULM_ECO_REPORTS=$(3) ULM_ECO_INPUT=$(1) ULM_ECO_INPUT_DRC=$(2) ULM_ECO_ROUND=$(4) \
  ULM_FLOW_SDC=$(FLOW_ROOT)/constraints/ulm_func.sdc RESULTS_DIR=$(FLOW_RESULTS) ULM_ECO_SKIP="$(ULM_ECO_SKIP)" \
  $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/eco.tcl > $(3)/eco.log 2>&1 && grep '^eco' $(3)/eco.log

# The first round reads the routed database and keeps its result as
# 5_5_eco1.odb; the second reads that, with the first round's detailed
# routing report and parasitics extracted from its route. The final stage
# reads the second round's 5_route.odb.
eco: route $(FLOW_OBJECTS)/vars.tcl
	$(call flow_stage_command,eco,route,$(FLOW_ECO_INPUTS),$(call eco_round,$(FLOW_RESULTS)/5_4_routed.odb,$(FLOW_WORK)/reports/asap7/ulm/base/5_route_drc.rpt,$(ECO_REPORTS),1) && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_eco1.odb,$(FLOW_RESULTS)/5_5_eco1.odb,$(ULM_ECO_SKIP))

eco2: eco $(FLOW_OBJECTS)/vars.tcl
	$(call flow_stage_command,eco2,eco,$(FLOW_ECO2_INPUTS),$(call eco_round,$(FLOW_RESULTS)/5_5_eco1.odb,$(ECO_REPORTS)/eco_route_drc.rpt,$(ECO2_REPORTS),2) && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_eco2.odb,$(FLOW_RESULTS)/5_5_eco2.odb,$(ULM_ECO_SKIP))

# The threshold-voltage ECO reads the second round's result, writes
# 5_route.odb for the final stage and keeps it as 5_5_vt.odb. Each
# extraction runs in a session of its own (flow/vt_extract.tcl), and each
# session times one corner. Two last sessions time the result with
# parasitics extracted from it, at the slow and at the fast corner, and
# fail on setup or hold below zero.
VT_REPORTS := $(FLOW_WORK)/vt
include $(FLOW_ROOT)/flow/vt.mk
FLOW_VT_INPUTS := flow/vt.mk flow/vt_swap.tcl flow/vt_extract.tcl flow/setup.tcl constraints/ulm_func.sdc

# $(1) database, $(2) SPEF to write, $(3) log
vt_extract = env ULM_VT_INPUT=$(1) ULM_VT_SPEF=$(2) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/vt_extract.tcl > $(3) 2>&1 \
  && grep '^vt' $(3)
# $(1) database, $(2) its SPEF, $(3) reports folder, $(4) corner, $(5) more settings
vt_session = mkdir -p $(3) && env ULM_VT_REPORTS=$(3) ULM_VT_INPUT=$(1) ULM_VT_SPEF=$(2) ULM_VT_CORNER=$(4) $(5) \
  ULM_FLOW_SDC=$(FLOW_ROOT)/constraints/ulm_func.sdc RESULTS_DIR=$(FLOW_RESULTS) \
  $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/vt_swap.tcl > $(3)/vt.log 2>&1 && grep '^vt' $(3)/vt.log

vt: eco2 $(FLOW_OBJECTS)/vars.tcl
	$(call flow_stage_command,vt,eco2,$(FLOW_VT_INPUTS),mkdir -p $(VT_REPORTS) \
	  && $(call vt_extract,$(FLOW_RESULTS)/5_5_eco2.odb,$(VT_REPORTS)/input.spef,$(VT_REPORTS)/extract.log) \
	  && $(call vt_session,$(FLOW_RESULTS)/5_5_eco2.odb,$(VT_REPORTS)/input.spef,$(VT_REPORTS),slow) \
	  && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_vt.odb \
	  && $(call vt_extract,$(FLOW_RESULTS)/5_5_vt.odb,$(VT_REPORTS)/result.spef,$(VT_REPORTS)/extract_result.log) \
	  && $(call vt_session,$(FLOW_RESULTS)/5_5_vt.odb,$(VT_REPORTS)/result.spef,$(VT_REPORTS)/check_slow,slow,ULM_VT_ROUNDS=0) \
	  && $(call vt_session,$(FLOW_RESULTS)/5_5_vt.odb,$(VT_REPORTS)/result.spef,$(VT_REPORTS)/check_fast,fast,ULM_VT_ROUNDS=0),$(FLOW_RESULTS)/5_5_vt.odb)

final: vt
	$(call flow_stage,final,vt,$(FLOW_ROUTE_INPUTS),do-finish do-gds,$(FLOW_RESULTS)/6_final.gds)

# clock arrivals at every flop and bank clock pin, by mode and corner, on the
# routed database with its extracted parasitics (an empty SPEF estimates them)
CLOCK_REPORT_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_REPORT_SPEF ?= $(FLOW_RESULTS)/6_final.spef

# summaries in runs/, every pin's figures under the build folder
REPORT_SUMMARIES := $(FLOW_ROOT)/runs
REPORT_LISTS ?= $(FLOW_WORK)/reports

# shell words naming a file and the start of its sha256, for the summaries' headers
report_label = $$(basename $(1)) (sha256 $$(sha256sum $(1) | cut -c1-12))
report_labels = ULM_DB_LABEL="$(call report_label,$(CLOCK_REPORT_ODB))" \
  ULM_SPEF_LABEL="$(if $(CLOCK_REPORT_SPEF),$(call report_label,$(CLOCK_REPORT_SPEF)),placement estimates)"

clock-report: $(FLOW_OBJECTS)/vars.tcl
	@test -f $(CLOCK_REPORT_ODB) || { echo "clock-report: no database at $(CLOCK_REPORT_ODB)"; exit 1; }
	@mkdir -p $(REPORT_SUMMARIES)/clock_report $(REPORT_LISTS)/clock_report
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    env ULM_CLOCK_ODB=$(CLOCK_REPORT_ODB) ULM_SPEF=$(CLOCK_REPORT_SPEF) ULM_CLOCK_MODE=$$mode ULM_CLOCK_CORNER=$$corner \
	      ULM_CLOCK_SDC=$(FLOW_ROOT)/constraints/ulm_$$mode.sdc $(report_labels) \
	      ULM_CLOCK_SUMMARY=$(REPORT_SUMMARIES)/clock_report/$${mode}_$$corner.txt \
	      ULM_CLOCK_LIST=$(REPORT_LISTS)/clock_report/$${mode}_$$corner.txt \
	      $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/clock_report.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# hold after repair, hold buffer area and the bank pins behind hold buffers
hold-report: $(FLOW_OBJECTS)/vars.tcl
	@test -f $(CLOCK_REPORT_ODB) || { echo "hold-report: no database at $(CLOCK_REPORT_ODB)"; exit 1; }
	@mkdir -p $(REPORT_SUMMARIES)/hold_report $(REPORT_LISTS)/hold_report
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    env ULM_HOLD_ODB=$(CLOCK_REPORT_ODB) ULM_SPEF=$(CLOCK_REPORT_SPEF) ULM_HOLD_MODE=$$mode ULM_HOLD_CORNER=$$corner \
	      ULM_HOLD_SDC=$(FLOW_ROOT)/constraints/ulm_$$mode.sdc $(report_labels) \
	      ULM_HOLD_SUMMARY=$(REPORT_SUMMARIES)/hold_report/$${mode}_$$corner.txt \
	      ULM_HOLD_LIST=$(REPORT_LISTS)/hold_report/$${mode}_$$corner.txt \
	      $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/hold_report.tcl || status=1; \
	  done; \
	done; \
	exit $$status

$(FLOW_OBJECTS)/vars.tcl: $(addprefix $(FLOW_ROOT)/flow/,config.mk layout.mk clock.mk route.mk flow.mk)
	$(FLOW_ORFS) vars

# CI: the flow through global placement, its own checks and the early sign-off run
flow-ci: flow-checks
	cd $(FLOW_ROOT) && signoff run signoff/ulm.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(FLOW_WORK)/early

flow-checks: gpl $(FLOW_OBJECTS)/vars.tcl
	for mode in func shift; do \
	  env ULM_CI_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb ULM_CI_MODE=$$mode ULM_CI_SDC=$(FLOW_ROOT)/constraints/ulm_$$mode.sdc \
	    $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/ci.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory floorplan-check-fails FLOORPLAN_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

FLOORPLAN_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb

# The check must fail on a bank that faces the wrong way.
floorplan-check-fails: $(FLOW_OBJECTS)/vars.tcl
	env ULM_CHECK_ODB=$(FLOORPLAN_CHECK_ODB) ULM_BAD_ODB=$(FLOW_WORK)/bad_floorplan.odb \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/break_floorplan.tcl
	@if $(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_ODB=$(FLOW_WORK)/bad_floorplan.odb \
	    > $(FLOW_WORK)/bad_floorplan.log 2>&1; then \
	  echo "the floorplan check passed a bank that faces the wrong way"; exit 1; \
	fi
	@grep "^FAIL bank row" $(FLOW_WORK)/bad_floorplan.log || { echo "the floorplan check failed for another reason"; exit 1; }

floorplan-check: $(FLOW_OBJECTS)/vars.tcl
	env ULM_CHECK_ODB=$(FLOORPLAN_CHECK_ODB) \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# One global route of a placed database at the flow's layer adjustment, with
# its congestion picture, to judge a placement before the tree
GRT_PROBE_ODB ?= $(FLOW_RESULTS)/3_place.odb

grt-probe: $(FLOW_OBJECTS)/vars.tcl
	@test -f $(GRT_PROBE_ODB) || { echo "grt-probe: no database at $(GRT_PROBE_ODB)"; exit 1; }
	env ULM_PROBE_ODB=$(GRT_PROBE_ODB) ULM_PROBE_REPORT=$(FLOW_WORK)/grt_probe.rpt \
	  ULM_PROBE_RECTS=$(FLOW_WORK)/grt_probe.rects \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/grt_probe.tcl > $(FLOW_WORK)/grt_probe.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/grt_probe.log; exit 1; }
	grep -A10 "Final congestion report" $(FLOW_WORK)/grt_probe.log | grep -E "^(M[2-7]|Total) "
	klayout -zz -r $(FLOW_ROOT)/flow/congestion_picture.py -rd report=$(FLOW_WORK)/grt_probe.rpt \
	  -rd rects=$(FLOW_WORK)/grt_probe.rects -rd png=$(FLOW_WORK)/grt_probe.png

# timing, cells and area after placement, and the picture build/flow/ulm_place.png
flow-report: place $(FLOW_OBJECTS)/vars.tcl
	$(FLOW_OPENROAD) $(FLOW_ROOT)/flow/report.tcl
	klayout -zz -r $(FLOW_ROOT)/flow/picture.py -rd rects=$(FLOW_OBJECTS)/3_place.rects \
	  -rd png=$(FLOW_WORK)/ulm_place.png

# picture of the routed layout, build/flow/ulm_route.png
route-picture:
	klayout -zz -r $(FLOW_ROOT)/flow/gds_picture.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd png=$(FLOW_WORK)/ulm_route.png
