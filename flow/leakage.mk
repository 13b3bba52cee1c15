# Leakage ECO of requirement 9: Vt swaps on the closed database, its GDS, measurement and sign-off

LEAKAGE_BUILD ?= build/leakage
LEAKAGE_THREADS ?= 4
LEAKAGE_CONFIG := signoff/mlp_tile_leakage.toml
LEAKAGE_FAULTS ?= build/leakage-fails
export LEAKAGE_BUILD

# Only leakage-fails sets the fault hook of the stage, so that no other run can take it from the shell.
unexport LEAKAGE_FAULT

LEAKAGE_OPENROAD = openroad -no_init -no_splash -threads $(LEAKAGE_THREADS) -exit
LEAKAGE_ORFS_WORK = $(abspath $(LEAKAGE_BUILD))/orfs
LEAKAGE_ORFS_RESULTS = $(LEAKAGE_ORFS_WORK)/results/asap7/mlp_tile/base
LEAKAGE_ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(LEAKAGE_ORFS_WORK) NUM_CORES=$(LEAKAGE_THREADS)

.PHONY: leakage leakage-gds leakage-measure leakage-signoff leakage-fails
leakage: $(LEAKAGE_BUILD)/leakage.odb
leakage-gds: $(LEAKAGE_BUILD)/leakage.gds

# The final stage writes final.spef beside final.odb, and the ECO times on it.
$(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb ;

$(LEAKAGE_BUILD)/leakage.odb: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/leakage.tcl flow/clock_report.tcl $(FLOW_COMMON)
	mkdir -p $(LEAKAGE_BUILD)/logs
	rm -f $@
	set -o pipefail; /usr/bin/time -f 'leakage: %e s' $(LEAKAGE_OPENROAD) flow/leakage.tcl 2>&1 | tee $(LEAKAGE_BUILD)/logs/leakage.log
	test -f $@

# The final margin check must fail on a bad input. With LEAKAGE_FAULT set, the stage skips the bands
# and puts the SLVT and LVT cells of the worst setup path on RVT, and that check has to stop it by
# name. The run keeps its report and log in a folder of its own.
leakage-fails: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef
	rm -rf $(LEAKAGE_FAULTS)
	mkdir -p $(LEAKAGE_FAULTS)
	! LEAKAGE_BUILD=$(LEAKAGE_FAULTS) LEAKAGE_FAULT=1 /usr/bin/time -f 'leakage-fails: %e s' $(LEAKAGE_OPENROAD) flow/leakage.tcl \
	  > $(LEAKAGE_FAULTS)/leakage.log 2>&1 || { tail -n 20 $(LEAKAGE_FAULTS)/leakage.log; echo "leakage-fails: the stage passed"; exit 1; }
	grep '^FIGURE fault ' $(LEAKAGE_FAULTS)/leakage.log \
	  || { tail -n 20 $(LEAKAGE_FAULTS)/leakage.log; echo "leakage-fails: no fault was planted"; exit 1; }
	grep 'violations of the margins after the last band' $(LEAKAGE_FAULTS)/leakage.log \
	  || { tail -n 20 $(LEAKAGE_FAULTS)/leakage.log; echo "leakage-fails: the margin check did not fail"; exit 1; }
	grep '^leakage-fails: ' $(LEAKAGE_FAULTS)/leakage.log

# The platform's stream-out step runs in a work folder of the ECO's own, so that it never takes the
# closed database's DEF or GDS from the flow's folder.
$(LEAKAGE_BUILD)/leakage.gds: $(LEAKAGE_BUILD)/leakage.odb
	rm -f $@ $(LEAKAGE_ORFS_RESULTS)/6_final.gds $(LEAKAGE_ORFS_RESULTS)/6_1_merged.gds
	mkdir -p $(LEAKAGE_ORFS_RESULTS) $(LEAKAGE_ORFS_WORK)/logs/asap7/mlp_tile/base
	cp $(LEAKAGE_BUILD)/leakage.def $(LEAKAGE_ORFS_RESULTS)/6_final.def
	set -o pipefail; /usr/bin/time -f 'leakage gds: %e s' $(LEAKAGE_ORFS_MAKE) do-gds 2>&1 | tee $(LEAKAGE_BUILD)/logs/gds.log
	cp $(LEAKAGE_ORFS_RESULTS)/6_final.gds $@

# The ECO's measurement holds the Vt mix to the specification's bars.
leakage-measure: $(LEAKAGE_BUILD)/leakage.odb
	mkdir -p $(LEAKAGE_BUILD)/measure
	set -o pipefail; MEASURE_DB=$< MEASURE_OUT=$(LEAKAGE_BUILD)/measure MEASURE_VT_BARS=1 \
	  $(LEAKAGE_OPENROAD) flow/measure.tcl 2>&1 | tee $(LEAKAGE_BUILD)/measure/measure.log

# Sign-off of the ECO database, then the project's own checks on it. Every step runs even when an
# earlier one fails, and the target fails if any did.
leakage-signoff: $(LEAKAGE_BUILD)/leakage.gds
	status=0; \
	signoff run $(LEAKAGE_CONFIG) -D leakage_build=$(LEAKAGE_BUILD) -D flow_build=$(FLOW_BUILD) \
	  --out build/signoff/leakage -j $(LEAKAGE_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	bash tests/sim/run_scan_shift.sh $(LEAKAGE_BUILD)/leakage.v || status=1; \
	$(MAKE) leakage-measure || status=1; \
	exit $$status
