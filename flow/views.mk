# Hand-off views of the tile for the chip top, from the revision 2 database unless VIEWS_DB names
# another, whose GDS and SPEF lie beside it

FLOW_HOME ?= /opt/orfs/flow
VIEWS_DB ?= build/rev2/rev2.odb
VIEWS_GDS ?= $(basename $(VIEWS_DB)).gds
VIEWS_SPEF ?= $(basename $(VIEWS_DB)).spef
VIEWS_OUT ?= build/views
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CHECK_OUT = $(VIEWS_OUT)/check
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT)
VIEWS_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_OUT=$(VIEWS_OUT) VIEWS_SPEF=$(VIEWS_SPEF)

VIEWS_SHARED = $(VIEWS_OUT)/mlp_tile.lef $(VIEWS_OUT)/mlp_tile.v $(VIEWS_WORK)/mlp_tile.spef
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/mlp_tile_$(mode).sdc)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/mlp_tile_$(corner)_late.lib $(VIEWS_OUT)/mlp_tile_$(corner)_early.lib)
VIEWS_FILES = $(VIEWS_OUT)/mlp_tile.gds $(VIEWS_OUT)/mlp_tile.lef $(VIEWS_OUT)/mlp_tile.v $(VIEWS_SDC) $(VIEWS_LIBERTY) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/mlp_tile_$(corner).spef)
VIEWS_FIGURES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_OUT)/flat_$(corner).txt) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_OUT)/setup_$(mode).txt)

.PHONY: views views-check views-check-fails
.NOTPARALLEL: views views-check views-check-fails

views: $(VIEWS_FILES)

$(VIEWS_OUT)/mlp_tile.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_OUT)
	cp $< $@

# Parasitics, abstract and netlist
$(VIEWS_SHARED) &: $(VIEWS_DB) flow/views.tcl flow/checks.tcl
	mkdir -p $(VIEWS_OUT)/logs
	rm -f $(VIEWS_SHARED)
	set -o pipefail; VIEWS_CORNER=all $(VIEWS_ENV) /usr/bin/time -f 'views all: %e s' \
	  $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_OUT)/logs/views_all.log
	test -f $(VIEWS_OUT)/mlp_tile.lef && test -f $(VIEWS_OUT)/mlp_tile.v && test -f $(VIEWS_WORK)/mlp_tile.spef

# The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
$(VIEWS_OUT)/mlp_tile_%.spef: $(VIEWS_WORK)/mlp_tile.spef
	cp $< $@

# Stand-alone constraints of one mode
$(VIEWS_OUT)/mlp_tile_%.sdc: $(VIEWS_DB) $(VIEWS_WORK)/mlp_tile.spef flow/views_sdc.tcl flow/checks.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(VIEWS_OUT)/logs
	rm -f $@
	set -o pipefail; VIEWS_MODE=$* $(VIEWS_ENV) /usr/bin/time -f 'views $* constraints: %e s' \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_OUT)/logs/views_$*_sdc.log
	test -f $@

# Late and early Liberty of one corner, from the functional constraints
$(VIEWS_OUT)/mlp_tile_%_late.lib $(VIEWS_OUT)/mlp_tile_%_early.lib: $(VIEWS_DB) $(VIEWS_OUT)/mlp_tile_func.sdc $(VIEWS_WORK)/mlp_tile.spef \
    flow/views.tcl flow/checks.tcl
	mkdir -p $(VIEWS_OUT)/logs
	rm -f $(VIEWS_OUT)/mlp_tile_$*_late.lib $(VIEWS_OUT)/mlp_tile_$*_early.lib
	set -o pipefail; VIEWS_CORNER=$* $(VIEWS_ENV) /usr/bin/time -f 'views $*: %e s' \
	  $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_OUT)/logs/views_$*.log
	test -f $(VIEWS_OUT)/mlp_tile_$*_late.lib && test -f $(VIEWS_OUT)/mlp_tile_$*_early.lib

# Read-back
# Flat timing of the tile's netlist on the database's own SPEF gives each corner's figures, and the
# Liberty views of that corner must agree with them around one instance in a small top. Each mode's
# own constraints on the netlist give the check_setup result that its stand-alone constraints must
# repeat.
$(VIEWS_CHECK_OUT)/flat_%.txt: $(VIEWS_OUT)/mlp_tile.v $(VIEWS_OUT)/mlp_tile_func.sdc $(VIEWS_SPEF) flow/views_check.tcl flow/checks.tcl
	mkdir -p $(VIEWS_CHECK_OUT)
	set -o pipefail; VIEWS_CHECK_CORNER=$* VIEWS_CHECK_STEP=flat VIEWS_CHECK_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_CHECK_ENV) \
	  /usr/bin/time -f 'views check flat $*: %e s' $(VIEWS_OPENROAD) flow/views_check.tcl 2>&1 \
	  | tee $(VIEWS_CHECK_OUT)/flat_$*.log
	test -f $@

$(VIEWS_CHECK_OUT)/setup_%.txt: $(VIEWS_OUT)/mlp_tile.v flow/views_check.tcl flow/checks.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(VIEWS_CHECK_OUT)
	set -o pipefail; VIEWS_CHECK_MODE=$* VIEWS_CHECK_STEP=sdc_source VIEWS_CHECK_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_CHECK_ENV) \
	  /usr/bin/time -f 'views check $* source: %e s' $(VIEWS_OPENROAD) flow/views_check.tcl 2>&1 \
	  | tee $(VIEWS_CHECK_OUT)/setup_$*.log
	test -f $@

views-check: $(VIEWS_FILES) $(VIEWS_FIGURES)
	status=0; \
	for mode in $(VIEWS_MODES); do \
	  VIEWS_CHECK_MODE=$$mode VIEWS_CHECK_STEP=sdc VIEWS_CHECK_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_CHECK_ENV) \
	    $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_CHECK_OUT)/sdc_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|views check)' $(VIEWS_CHECK_OUT)/sdc_$$mode.log; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CHECK_CORNER=$$corner VIEWS_CHECK_STEP=model VIEWS_CHECK_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_CHECK_ENV) \
	    $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_CHECK_OUT)/model_$$corner.log 2>&1 || status=1; \
	  grep -E '^(abstract|PASS|FAIL|views check)' $(VIEWS_CHECK_OUT)/model_$$corner.log; \
	done; \
	exit $$status

# The read-back must fail on bad views, each by name: a late view that does not exist; a copy of
# the SS late view with loss_out_valid's clock-to-output 10 ps later; the same in the early view;
# the timing model without the derates as both views; the late view read for min delays too, as
# a single view would be; the functional constraints with a reference register that the netlist
# lacks; and the same constraints without enc_feat_valid's minimum input delay. A library read a
# second time is refused, so the copies read for min delays are renamed.
VIEWS_FAULTS = $(VIEWS_CHECK_OUT)/faults
VIEWS_FAULT_ENV = VIEWS_CHECK_OUT=$(VIEWS_FAULTS) $(VIEWS_CHECK_ENV)
VIEWS_LATER = awk -v shift=10 'index($$0, "pin(") { inside = index($$0, "pin(\"loss_out_valid\")") > 0 } \
  inside && /cell_(rise|fall)\(/ { delay = 1 } \
  inside && /_transition\(/ { delay = 0 } \
  inside && delay && /values\(/ { \
    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); shifted_values = ""; \
    for (i = 1; i <= count; i++) shifted_values = shifted_values (i > 1 ? "," : "") sprintf("%.5f", value[i] + shift); \
    $$0 = substr($$0, 1, RSTART) shifted_values substr($$0, RSTART + RLENGTH - 1); shifted++ } \
  { print } \
  END { exit (shifted != 2) }'
views-check-fails: $(VIEWS_OUT)/mlp_tile_ss_late.lib $(VIEWS_OUT)/mlp_tile_ss_early.lib $(VIEWS_OUT)/mlp_tile.lef \
    $(VIEWS_OUT)/mlp_tile_func.sdc $(VIEWS_CHECK_OUT)/flat_ss.txt $(VIEWS_CHECK_OUT)/setup_func.txt
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)
	cp $(VIEWS_CHECK_OUT)/flat_ss.txt $(VIEWS_CHECK_OUT)/setup_func.txt $(VIEWS_FAULTS)/
	! VIEWS_CHECK_LATE=$(VIEWS_FAULTS)/missing.lib VIEWS_CHECK_CORNER=ss VIEWS_CHECK_STEP=model $(VIEWS_FAULT_ENV) \
	  $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_FAULTS)/missing.log 2>&1
	grep '^FAIL ss model: no late Liberty view at ' $(VIEWS_FAULTS)/missing.log
	$(VIEWS_LATER) $(VIEWS_OUT)/mlp_tile_ss_late.lib > $(VIEWS_FAULTS)/late_later.lib
	! VIEWS_CHECK_LATE=$(VIEWS_FAULTS)/late_later.lib VIEWS_CHECK_CORNER=ss VIEWS_CHECK_STEP=model $(VIEWS_FAULT_ENV) \
	  $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_FAULTS)/late_later.log 2>&1
	grep '^FAIL ss loss_out_valid  *late clock-to-output ' $(VIEWS_FAULTS)/late_later.log
	test $$(grep -c '^FAIL' $(VIEWS_FAULTS)/late_later.log) -eq 1
	$(VIEWS_LATER) $(VIEWS_OUT)/mlp_tile_ss_early.lib > $(VIEWS_FAULTS)/early_later.lib
	! VIEWS_CHECK_EARLY=$(VIEWS_FAULTS)/early_later.lib VIEWS_CHECK_CORNER=ss VIEWS_CHECK_STEP=model $(VIEWS_FAULT_ENV) \
	  $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_FAULTS)/early_later.log 2>&1
	grep '^FAIL ss loss_out_valid  *early clock-to-output ' $(VIEWS_FAULTS)/early_later.log
	test $$(grep -c '^FAIL' $(VIEWS_FAULTS)/early_later.log) -eq 1
	sed 's/^library (\([^)]*\))/library (\1_min)/' $(VIEWS_WORK)/mlp_tile_ss_model.lib > $(VIEWS_FAULTS)/no_derate_min.lib
	! VIEWS_CHECK_LATE=$(VIEWS_WORK)/mlp_tile_ss_model.lib VIEWS_CHECK_EARLY=$(VIEWS_FAULTS)/no_derate_min.lib \
	  VIEWS_CHECK_CORNER=ss VIEWS_CHECK_STEP=model $(VIEWS_FAULT_ENV) \
	  $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_FAULTS)/no_derate.log 2>&1
	grep '^FAIL ss enc_feat_valid  *setup ' $(VIEWS_FAULTS)/no_derate.log
	grep '^FAIL ss enc_feat_valid  *hold ' $(VIEWS_FAULTS)/no_derate.log
	grep '^FAIL ss loss_out_valid  *late clock-to-output ' $(VIEWS_FAULTS)/no_derate.log
	sed 's/^library (\([^)]*\))/library (\1_min)/' $(VIEWS_OUT)/mlp_tile_ss_late.lib > $(VIEWS_FAULTS)/late_min.lib
	! VIEWS_CHECK_EARLY=$(VIEWS_FAULTS)/late_min.lib VIEWS_CHECK_CORNER=ss VIEWS_CHECK_STEP=model $(VIEWS_FAULT_ENV) \
	  $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_FAULTS)/late_only.log 2>&1
	grep '^FAIL ss loss_out_valid  *early clock-to-output ' $(VIEWS_FAULTS)/late_only.log
	test $$(grep -c '^FAIL' $(VIEWS_FAULTS)/late_only.log) -eq $$(grep -c '^FAIL ss .* early clock-to-output ' $(VIEWS_FAULTS)/late_only.log)
	awk '!done && sub(/-reference_pin \[get_pins \{[^}]*\}\]/, "-reference_pin [get_pins {u_missing/CLK}]") { done = 1 } { print } \
	  END { exit !done }' $(VIEWS_OUT)/mlp_tile_func.sdc > $(VIEWS_FAULTS)/missing_pin.sdc
	! VIEWS_CHECK_SDC=$(VIEWS_FAULTS)/missing_pin.sdc VIEWS_CHECK_MODE=func VIEWS_CHECK_STEP=sdc $(VIEWS_FAULT_ENV) \
	  $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_FAULTS)/missing_pin.log 2>&1
	grep '^FAIL func sdc: func constraints .*u_missing/CLK' $(VIEWS_FAULTS)/missing_pin.log
	grep -v '^set_input_delay .* -min .*\[get_ports {enc_feat_valid}\]$$' $(VIEWS_OUT)/mlp_tile_func.sdc > $(VIEWS_FAULTS)/missing_delay.sdc
	test $$(cat $(VIEWS_OUT)/mlp_tile_func.sdc | wc -l) -eq $$(($$(cat $(VIEWS_FAULTS)/missing_delay.sdc | wc -l) + 1))
	! VIEWS_CHECK_SDC=$(VIEWS_FAULTS)/missing_delay.sdc VIEWS_CHECK_MODE=func VIEWS_CHECK_STEP=sdc $(VIEWS_FAULT_ENV) \
	  $(VIEWS_OPENROAD) flow/views_check.tcl > $(VIEWS_FAULTS)/missing_delay.log 2>&1
	grep '^FAIL func constraints: enc_feat_valid has no input delay -min$$' $(VIEWS_FAULTS)/missing_delay.log
	test $$(grep -c '^FAIL' $(VIEWS_FAULTS)/missing_delay.log) -eq 1
