# Betimes-TWE: build, test and sign-off entry points
SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/twe_chip.toml
THREADS ?= 8

.PHONY: all ci bench mutants coverage early check-floorplan check-layout check-antenna scan-shift scan-shift-placed bonding xcheck model cases signoff handoff clean

all: place

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/coverage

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

# OWN CHECKS ON THE LAYOUT
# The current files are the sign-off command's own, so this runs after signoff run.
check-layout:
	python3 scripts/check_layout.py --odb $(FINAL_ODB) --gds $(SEALED_GDS) --ir $(BUILD)/signoff/twe_chip/ir

# The kit's antenna deck on the sealed GDS, read so that a diode or driver counts only from the metal that joins it
# (scripts/check_antenna.py). It reads the metal and gates inside the macros, which sign-off's antenna check does
# not see.
check-antenna:
	python3 scripts/check_antenna.py --gds $(SEALED_GDS) --out $(BUILD)/antenna --threads $(THREADS)

# The landing checks shift the chains of the placed netlist, which are stitched at global placement.
scan-shift-placed: place
	echo 'read_db $(PLACED_ODB); write_verilog $(BUILD)/scan-placed.v' | openroad -no_splash -exit
	python3 scripts/scan_shift.py --netlist $(BUILD)/scan-placed.v --out $(BUILD)/scan-placed --threads $(THREADS)

scan-shift:
	python3 scripts/scan_shift.py --netlist $(FLOW_RESULTS)/6_final.v --out $(BUILD)/scan --threads $(THREADS)

# PACKAGE
bonding:
	python3 scripts/bonding.py

# SIGN-OFF
# The flow to the sealed GDS, the sign-off command and the project's own checks, from a clean checkout.
# SIGNOFF_ARGS passes options to the command, for example SIGNOFF_ARGS=--release.
SIGNOFF_ARGS ?=
signoff:
	THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff.sh

# HAND-OFF
# The set that chip integration receives, from the final layout, the output of the sign-off run that judged it and
# the committed constraints. HANDOFF_RUN names that run, for example HANDOFF_RUN=signoff-15. The LEF and Liberty
# views come from make views, which takes about two minutes once the layout is current.
SIGNOFF_OUT ?= $(BUILD)/signoff/twe_chip
HANDOFF_DIR ?= handoff
HANDOFF_RUN ?=
handoff: views
	python3 scripts/handoff.py --flow-work $(FLOW_WORK) --signoff-out $(SIGNOFF_OUT) --out $(HANDOFF_DIR) \
	  --run "$(HANDOFF_RUN)" --layout-key $(KEY_SEALED) --threads $(THREADS)

clean:
	rm -rf $(BUILD)/*
