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

clean:
	rm -rf $(BUILD)/*
