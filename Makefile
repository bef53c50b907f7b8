# Jonkoping-ULM build and checks

SIGNOFF   ?= signoff
CONFIG    := signoff/ulm.toml
BUILD     := build
THREADS   ?= 8

export TMPDIR := /tmp

.PHONY: all test mutants coverage model ci signoff clean

all: test

# RTL bench, its coverage and mutants through the sign-off command
test:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test
	@python3 -c 'import json, sys; runs = [item for item in json.load(open(sys.argv[1]))["checks"]["bench"]["items"] if item["name"].startswith("run/")]; passed = sum(item["status"] == "pass" for item in runs); print(f"bench: {passed} passed, {len(runs) - passed} failed"); sys.exit(not runs or passed < len(runs))' $(BUILD)/signoff/test/report.json

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only coverage --out $(BUILD)/signoff/coverage

# Murphi models, outside CI
model:
	model/murphi/run.sh $(BUILD)/model

include flow/flow.mk
include flow/ir.mk
include flow/sim.mk
include flow/views.mk

# Every result rebuilt to GDS, then the whole sign-off run in both modes and
# the project's own scripts. It takes hours, so it runs outside CI. What fails
# stands in signoff/pending.
OWN_CHECKS := floorplan-check clock-report hold-report ir-check ir-check-fails scan-sim scan-sim-fails xreset-sim xreset-sim-fails

# RECORD=--record writes the run's figures to runs/signoff.csv
RECORD ?=

signoff: final
	@mkdir -p $(BUILD)/signoff/own
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(RECORD) --out $(BUILD)/signoff/full > $(BUILD)/signoff/full.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|OPEN|N/A)|^figures|^SIGNOFF" $(BUILD)/signoff/full.log; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check FLOORPLAN_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb \
	      > $(BUILD)/signoff/own/$$check.log 2>&1; then \
	    echo "own check $$check: pass"; \
	  else \
	    echo "own check $$check: FAIL, see $(BUILD)/signoff/own/$$check.log"; status=1; \
	  fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
