# Aconcagua-MLP tile: model, benches, flow and sign-off

SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/mlp_tile.toml
THREADS ?= 8

.PHONY: all cases check-cases test-model test-unit prove-mutants bench mutants function early ci signoff signoff-closed signoff-views release clean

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
include flow/measure.mk
include flow/leakage.mk
include flow/rev2.mk
include flow/views.mk

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.odb --out $(BUILD)/signoff/early -j $(THREADS)

# Full sign-off from a clean checkout: the closed tile through GDS with the sign-off command and the
# project's own checks on its layout, the leakage ECO and revision 2 on it with the same checks, and
# the hand-off views of revision 2 with their read-back, side by side. Every step runs even when
# another fails, and the target fails if any did. SIGNOFF_FLAGS=--record renews the figures in
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS

signoff:
	$(MAKE) -k -j 4 signoff-closed leakage-signoff rev2-signoff signoff-views

signoff-views: $(REV2_BUILD)/rev2.gds
	$(MAKE) views views-check

signoff-closed: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) four-state || status=1; \
	bash tests/sim/run_scan_shift.sh $(BUILD)/flow/final.v || status=1; \
	$(MAKE) measure MEASURE_DB=$(BUILD)/flow/final.odb || status=1; \
	exit $$status

# Release bars on every configuration, after make signoff, side by side
RELEASE_THREADS ?= 4
release:
	mkdir -p $(BUILD)/signoff
	status=0; \
	for config in $(SIGNOFF_CONFIG) $(LEAKAGE_CONFIG) $(REV2_CONFIG); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --release --out $(BUILD)/signoff/release_$$name -j $(RELEASE_THREADS) \
	    > $(BUILD)/signoff/release_$$name.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for config in $(SIGNOFF_CONFIG) $(LEAKAGE_CONFIG) $(REV2_CONFIG); do \
	  tail -n 3 $(BUILD)/signoff/release_$$(basename $$config .toml).log; \
	done; \
	exit $$status

# Proof that three surviving mutants change no output, and its failure on a faulty harness
prove-mutants:
	bash tests/mutants/prove_equivalent.sh $(BUILD)/mutants/proof
	! bash tests/mutants/prove_equivalent.sh --bad $(BUILD)/mutants/proof_bad

ci: check-cases test-model test-unit prove-mutants four-state function rev2-function place check-floorplan check-floorplan-fails early scan-shift

clean:
	rm -rf $(BUILD)/*
