# Flow through global placement: synthesis by ORFS, then the project's own openroad stages.
# Each stage saves its database in $(FLOW_BUILD) and starts from the previous one.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS = 8
FLOW_SOURCES ?= $(wildcard rtl/*.sv rtl/*.svh design.json)
export FLOW_HOME FLOW_BUILD

ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_NETLIST = $(ORFS_WORK)/results/asap7/mlp_tile/base/1_2_yosys.v
ORFS_STAT = $(ORFS_WORK)/reports/asap7/mlp_tile/base/synth_stat.txt

# DONT_USE_CELLS goes on make's command line because the platform's config overwrites it. Yosys
# would map every flop to DFFHQx4, which has no scan twin.
ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_COMMON = flow/setup.tcl flow/checks.tcl $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place check-floorplan check-floorplan-fails

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

# Synthesis, with the cell count of each module: its own cells without submodules, over all its
# instances. With every module kept, synthesis gives each instance a copy of its own, so the copies
# count the instances.
$(FLOW_BUILD)/1_synth.v: flow/config.mk $(FLOW_SOURCES) constraints/func.sdc
	mkdir -p $(FLOW_BUILD)/logs
	rm -f $@ $(ORFS_NETLIST)
	set -o pipefail; /usr/bin/time -f 'synth: %e s' $(ORFS_MAKE) $(ORFS_NETLIST) > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	tail -n 1 $(FLOW_BUILD)/logs/1_synth.log
	cp $(ORFS_STAT) $(FLOW_BUILD)/1_synth_stat.txt
	awk '/^=== .* ===$$/ { module = $$2; sub(/\$$.*/, "", module) } \
	  /^ +[0-9]+ +[0-9.E+-]+ cells$$/ && module != "design" { cells[module] += $$1; count[module]++ } \
	  END { printf "%-16s %9s %6s\n", "module", "instances", "cells"; \
	    for (m in cells) printf "%-16s %9d %6d\n", m, count[m], cells[m] | "sort -k3,3nr" }' \
	  $(FLOW_BUILD)/1_synth_stat.txt | tee $(FLOW_BUILD)/1_synth_modules.txt
	cp $(ORFS_NETLIST) $@

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/outline.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; /usr/bin/time -f 'floorplan: %e s' $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/2_floorplan.log
	test -f $@

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; /usr/bin/time -f 'place: %e s' $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/3_place.log
	test -f $@

check-floorplan: $(FLOW_BUILD)/3_place.odb
	FLOORPLAN_CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl

# The floorplan check must fail on a bad database. This copy of the placed design has enc_feat_valid
# moved to the east edge, and the check has to reject it by name.
check-floorplan-fails: $(FLOW_BUILD)/3_place.odb
	printf '%s\n' 'read_db $<' 'set die [[ord::get_db_block] getDieArea]' \
	  'set east [list [expr {[$$die xMax] / 1000.0}] [expr {[$$die yMax] / 2000.0}]]' \
	  'place_pin -pin_name enc_feat_valid -layer M4 -location $$east -pin_size {0.024 0.024} -force_to_die_boundary' \
	  'write_db $(FLOW_BUILD)/check_bad_pin.odb' > $(FLOW_BUILD)/check_bad_pin.tcl
	$(OPENROAD) $(FLOW_BUILD)/check_bad_pin.tcl
	! FLOORPLAN_CHECK_DB=$(FLOW_BUILD)/check_bad_pin.odb $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_bad_pin.log 2>&1
	grep 'FAIL port enc_feat_valid is not on the west edge' $(FLOW_BUILD)/logs/check_bad_pin.log

# Clock tree, routing, filler and GDS
.PHONY: cts grt route eco final gds
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb flow/cts.tcl flow/port_clocks.tcl flow/clock_report.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; /usr/bin/time -f 'cts: %e s' $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/4_cts.log
	test -f $@

$(FLOW_BUILD)/5_grt.odb: $(FLOW_BUILD)/4_cts.odb flow/grt.tcl flow/clock_repeaters.tcl flow/layer_adjustments.tcl flow/clock_report.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; /usr/bin/time -f 'grt: %e s' $(OPENROAD) flow/grt.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_grt.log
	test -f $@

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_grt.odb flow/route.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; /usr/bin/time -f 'route: %e s' $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_route.log
	test -f $@

# Timing ECO on the routed database
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_route.odb flow/eco.tcl flow/layer_adjustments.tcl flow/clock_report.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; /usr/bin/time -f 'eco: %e s' $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/5_eco.log
	test -f $@

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/5_eco.odb flow/final.tcl flow/clock_report.tcl $(FLOW_COMMON)
	rm -f $@
	set -o pipefail; /usr/bin/time -f 'final: %e s' $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/6_final.log
	test -f $@

# GDS
# The platform's stream-out step merges the cell layouts into the routed DEF with its layer map. It
# looks for the DEF under its own results folder, and reads its LEFs relative to that folder.
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/mlp_tile/base
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	rm -f $@ $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/mlp_tile/base
	cp $(FLOW_BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	set -o pipefail; /usr/bin/time -f 'gds: %e s' $(ORFS_MAKE) do-gds 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@
