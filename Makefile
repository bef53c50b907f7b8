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
