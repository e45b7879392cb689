# Betimes-TWE: build, test and sign-off entry points
SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/twe_chip.toml
THREADS ?= 8

.PHONY: all ci bench mutants early check-floorplan xcheck model cases signoff clean

all: place

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only mutants

xcheck:
	bash scripts/xcheck.sh

model:
	python3 model/twe_ref.py
	python3 model/twe_cycle.py tests/cases/workload --lanes 3

cases:
	python3 tests/cases/generate.py

# FLOW
-include flow/flow.mk

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB)

check-floorplan: place
	python3 scripts/check_floorplan.py $(PLACED_ODB_ARGS)

# SIGN-OFF
signoff: final
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/*
