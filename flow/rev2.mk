# Revision 2: the non-finite flags as a functional ECO on the leakage ECO database
#
# The release's RTL, model, bench and cases stay as they are. make lays a copy of them in
# $(REV2_SRC), applies the patches of eco/ to it, and synthesizes the copy with the release's
# settings for the equivalence reference. The ECO stage then adds the new logic to the leakage
# database.

REV2_BUILD ?= build/rev2
REV2_SRC = $(REV2_BUILD)/src
REV2_THREADS ?= 8
REV2_CONFIG := signoff/mlp_tile_rev2.toml
REV2_PATCHES = eco/rtl.patch eco/verification.patch eco/location.patch
REV2_COPIED = rtl model tb tests design.json
export REV2_BUILD

REV2_OPENROAD = openroad -no_init -no_splash -threads $(REV2_THREADS) -exit
REV2_ORFS_WORK = $(abspath $(REV2_BUILD))/orfs
REV2_ORFS_NETLIST = $(REV2_ORFS_WORK)/results/asap7/mlp_tile/base/1_2_yosys.v
REV2_ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(REV2_ORFS_WORK) NUM_CORES=$(REV2_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

.PHONY: rev2-src rev2-synth
rev2-src: $(REV2_SRC)/design.json
rev2-synth: $(REV2_BUILD)/1_synth.v

# Patched copy
$(REV2_SRC)/design.json: $(REV2_PATCHES) $(shell find $(REV2_COPIED) -type f -not -name '*.pyc')
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r $(REV2_COPIED) $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REV2_SRC) < $$patch || exit 1; done

# Synthesis of the copy with the release's settings
$(REV2_BUILD)/1_synth.v: $(REV2_SRC)/design.json flow/config.mk constraints/func.sdc
	mkdir -p $(REV2_BUILD)/logs
	rm -f $@ $(REV2_ORFS_NETLIST)
	set -o pipefail; /usr/bin/time -f 'rev2 synth: %e s' $(REV2_ORFS_MAKE) \
	  VERILOG_FILES="$(sort $(wildcard $(abspath $(REV2_SRC))/rtl/*.sv))" $(REV2_ORFS_NETLIST) \
	  > $(REV2_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(REV2_BUILD)/logs/1_synth.log; exit 1; }
	tail -n 1 $(REV2_BUILD)/logs/1_synth.log
	cp $(REV2_ORFS_NETLIST) $@

# ECO stage
# The new logic is mapped onto RVT cells first, then added to the leakage database, placed in
# filler gaps and routed, and the tile is repaired, filled and written out.
REV2_ROUTE ?= held
REV2_ENV = REV2_BUILD=$(REV2_BUILD) REV2_ROUTE=$(REV2_ROUTE) REV2_MAP_OUT=$(REV2_BUILD)/map \
  LEAKAGE_BUILD=$(LEAKAGE_BUILD) FLOW_BUILD=$(FLOW_BUILD)

.PHONY: rev2 rev2-gds rev2-route rev2-repair
rev2: $(REV2_BUILD)/rev2.odb
rev2-route: $(REV2_BUILD)/rev2_route.odb
rev2-repair: $(REV2_BUILD)/rev2_repair.odb
rev2-gds: $(REV2_BUILD)/rev2.gds

$(REV2_BUILD)/map/rev2_logic.json: flow/rev2_logic.v flow/rev2_map.tcl
	mkdir -p $(REV2_BUILD)/map $(REV2_BUILD)/logs
	rm -f $@
	set -o pipefail; REV2_MAP_OUT=$(REV2_BUILD)/map yosys -c flow/rev2_map.tcl 2>&1 | tee $(REV2_BUILD)/logs/map.log
	test -f $@

$(REV2_BUILD)/rev2_route.odb: $(LEAKAGE_BUILD)/leakage.odb $(FLOW_BUILD)/final.spef $(REV2_BUILD)/leakage_slews.rpt \
    $(REV2_BUILD)/map/rev2_logic.json flow/rev2_edit.tcl flow/rev2_place.tcl flow/rev2_route.tcl flow/layer_adjustments.tcl \
    $(FLOW_COMMON)
	mkdir -p $(REV2_BUILD)/logs
	rm -f $@
	set -o pipefail; $(REV2_ENV) /usr/bin/time -f 'rev2 edit and route: %e s' $(REV2_OPENROAD) flow/rev2_edit.tcl 2>&1 \
	  | tee $(REV2_BUILD)/logs/rev2_edit.log
	test -f $@

$(REV2_BUILD)/rev2_route.spef: $(REV2_BUILD)/rev2_route.odb flow/rev2_extract.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; $(REV2_ENV) /usr/bin/time -f 'rev2 extraction: %e s' $(REV2_OPENROAD) flow/rev2_extract.tcl 2>&1 \
	  | tee $(REV2_BUILD)/logs/rev2_extract.log
	test -f $@

# Pins over 80% of the slew limit, on the leakage database and on the routed change
$(REV2_BUILD)/leakage_slews.rpt: $(LEAKAGE_BUILD)/leakage.odb flow/rev2_slews.tcl $(FLOW_COMMON)
	mkdir -p $(REV2_BUILD)/logs
	rm -f $@
	set -o pipefail; SLEWS_DB=$(LEAKAGE_BUILD)/leakage.odb SLEWS_SPEF=$(FLOW_BUILD)/final.spef SLEWS_OUT=$@ FLOW_BUILD=$(FLOW_BUILD) \
	  $(REV2_OPENROAD) flow/rev2_slews.tcl 2>&1 | tee $(REV2_BUILD)/logs/leakage_slews.log
	test -f $@

$(REV2_BUILD)/rev2_route_slews.rpt: $(REV2_BUILD)/rev2_route.spef flow/rev2_slews.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; SLEWS_DB=$(REV2_BUILD)/rev2_route.odb SLEWS_SPEF=$(REV2_BUILD)/rev2_route.spef SLEWS_OUT=$@ FLOW_BUILD=$(FLOW_BUILD) \
	  $(REV2_OPENROAD) flow/rev2_slews.tcl 2>&1 | tee $(REV2_BUILD)/logs/rev2_route_slews.log
	test -f $@

$(REV2_BUILD)/rev2_repair.odb: $(REV2_BUILD)/rev2_route.odb $(REV2_BUILD)/rev2_route.spef $(REV2_BUILD)/leakage_slews.rpt \
    $(REV2_BUILD)/rev2_route_slews.rpt flow/rev2_repair.tcl flow/rev2_place.tcl flow/rev2_route.tcl flow/clock_report.tcl \
    flow/layer_adjustments.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; $(REV2_ENV) /usr/bin/time -f 'rev2 repair: %e s' $(REV2_OPENROAD) flow/rev2_repair.tcl 2>&1 \
	  | tee $(REV2_BUILD)/logs/rev2_repair.log
	test -f $@

# Third step: the route's last violations and the last setup misses, fixed on the repaired database
$(REV2_BUILD)/rev2.odb: $(REV2_BUILD)/rev2_repair.odb flow/rev2_fix.tcl flow/rev2_fix_write.tcl flow/rev2_route.tcl \
    flow/clock_report.tcl flow/layer_adjustments.tcl $(FLOW_COMMON)
	rm -f $@ $(REV2_BUILD)/rev2_fix_route.odb $(REV2_BUILD)/rev2_fix_swaps.txt
	set -o pipefail; $(REV2_ENV) /usr/bin/time -f 'rev2 fix: %e s' $(REV2_OPENROAD) flow/rev2_fix.tcl 2>&1 \
	  | tee $(REV2_BUILD)/logs/rev2_fix.log
	test -f $(REV2_BUILD)/rev2_fix_swaps.txt
	set -o pipefail; $(REV2_ENV) $(REV2_OPENROAD) flow/rev2_fix_write.tcl 2>&1 | tee $(REV2_BUILD)/logs/rev2_fix_write.log
	test -f $@

# The fix step's own checks must fail on bad inputs: check_wired on a net without its wire, and the
# swap list's reader on a line that is not three words and on a swap whose cell is not the one named.
# Each bad list goes to flow/rev2_fix_write.tcl in a folder of its own beside the routed database.
REV2_FIX_FAULTS ?= $(BUILD)/rev2-fix-fails
.PHONY: rev2-fix-fails
rev2-fix-fails: $(REV2_BUILD)/rev2.odb
	rm -rf $(REV2_FIX_FAULTS)
	mkdir -p $(REV2_FIX_FAULTS)/wire $(REV2_FIX_FAULTS)/words $(REV2_FIX_FAULTS)/master
	set -o pipefail; REV2_BUILD=$(REV2_FIX_FAULTS)/wire; ln -s $(abspath $(REV2_BUILD))/rev2_fix_route.odb $$REV2_BUILD/; \
	  REV2_BUILD=$$REV2_BUILD $(REV2_OPENROAD) flow/rev2_fix_fails.tcl > $$REV2_BUILD/fails.log 2>&1 \
	  || { tail -n 20 $$REV2_BUILD/fails.log; echo "rev2-fix-fails: check_wired did not fail"; exit 1; }
	grep '^rev2-fix-fails: ' $(REV2_FIX_FAULTS)/wire/fails.log
	printf 'u_status_flags/nothing RVT\n' > $(REV2_FIX_FAULTS)/words/rev2_fix_swaps.txt
	first=$$(head -n 1 $(REV2_BUILD)/rev2_fix_swaps.txt); \
	  if [ -n "$$first" ]; then set -- $$first; else set -- $$(awk '$$1 == "-" {print $$2; exit}' $(REV2_BUILD)/rev2.def) X X; fi; \
	  echo "$$1 NOT_ITS_MASTER $$3" > $(REV2_FIX_FAULTS)/master/rev2_fix_swaps.txt
	for case in words master; do \
	  folder=$(REV2_FIX_FAULTS)/$$case; ln -s $(abspath $(REV2_BUILD))/rev2_fix_route.odb $$folder/; \
	  ! REV2_BUILD=$$folder $(REV2_OPENROAD) flow/rev2_fix_write.tcl > $$folder/fails.log 2>&1 \
	    || { tail -n 20 $$folder/fails.log; echo "rev2-fix-fails: the swap list with a bad $$case was applied"; exit 1; }; \
	  test ! -f $$folder/rev2.odb || { echo "rev2-fix-fails: a database was written from the bad $$case"; exit 1; }; \
	done
	grep -H "unparsed line" $(REV2_FIX_FAULTS)/words/fails.log
	grep -H "not NOT_ITS_MASTER" $(REV2_FIX_FAULTS)/master/fails.log

# The platform's stream-out step runs in a work folder of the ECO's own, as for the leakage ECO
REV2_ORFS_RESULTS = $(REV2_ORFS_WORK)/results/asap7/mlp_tile/base
$(REV2_BUILD)/rev2.gds: $(REV2_BUILD)/rev2.odb
	rm -f $@ $(REV2_ORFS_RESULTS)/6_final.gds $(REV2_ORFS_RESULTS)/6_1_merged.gds
	mkdir -p $(REV2_ORFS_RESULTS) $(REV2_ORFS_WORK)/logs/asap7/mlp_tile/base
	cp $(REV2_BUILD)/rev2.def $(REV2_ORFS_RESULTS)/6_final.def
	set -o pipefail; /usr/bin/time -f 'rev2 gds: %e s' $(REV2_ORFS_MAKE) do-gds 2>&1 | tee $(REV2_BUILD)/logs/gds.log
	cp $(REV2_ORFS_RESULTS)/6_final.gds $@

# The patched copy's leaf unit benches (the register block's follows its new status width), then its
# sign-off function checks
.PHONY: rev2-function rev2-measure rev2-signoff
rev2-function: $(REV2_SRC)/design.json
	bash $(REV2_SRC)/tests/unit/run_leaf.sh
	signoff run $(REV2_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/rev2_function -j $(THREADS)

rev2-measure: $(REV2_BUILD)/rev2.odb
	mkdir -p $(REV2_BUILD)/measure
	set -o pipefail; MEASURE_DB=$< MEASURE_OUT=$(REV2_BUILD)/measure MEASURE_VT_BARS=1 \
	  $(REV2_OPENROAD) flow/measure.tcl 2>&1 | tee $(REV2_BUILD)/measure/measure.log

# Sign-off of the revision 2 database, then the project's own checks on it: the four-state run of
# the patched RTL, the scan shift of its netlist with the chain lengths of the ECO's log, and the
# measurement with the Vt bars of requirement 9. Every step runs even when an earlier one fails.
REV2_SIGNOFF_THREADS ?= 4

rev2-signoff: $(REV2_BUILD)/rev2.gds $(REV2_BUILD)/1_synth.v
	status=0; \
	signoff run $(REV2_CONFIG) -D rev2_build=$(REV2_BUILD) -D leakage_build=$(LEAKAGE_BUILD) -D flow_build=$(FLOW_BUILD) \
	  --out $(BUILD)/signoff/rev2 -j $(REV2_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	FOUR_STATE_RTL=$(REV2_SRC)/rtl FOUR_STATE_OUT=$(BUILD)/sim/four_state_rev2 bash tests/sim/run_four_state.sh || status=1; \
	SCAN_SHIFT_LOG=$(REV2_BUILD)/logs/rev2_edit.log bash tests/sim/run_scan_shift.sh $(REV2_BUILD)/rev2.v || status=1; \
	$(MAKE) rev2-measure || status=1; \
	exit $$status
