# Aconcagua-MLP tile: model, benches, flow and sign-off

SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/mlp_tile.toml
THREADS ?= 8

.PHONY: all cases check-cases test-model test-unit bench mutants function early ci signoff clean

all: place

# Reference model and generated cases
cases:
	python3 model/gen_cases.py --out tests/cases

check-cases:
	python3 model/gen_cases.py --check --out $(BUILD)/model/cases

test-model:
	python3 -m unittest discover -s tests/model -t . -v

# Unit benches
test-unit:
	bash tests/unit/run_dot_unit.sh
	bash tests/unit/run_leaf.sh

# Sign-off function group on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

include flow/flow.mk
include tests/sim/sim.mk

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.odb --out $(BUILD)/signoff/early -j $(THREADS)

ci: check-cases test-model test-unit four-state function place check-floorplan check-floorplan-fails early scan-shift

clean:
	rm -rf $(BUILD)/*
