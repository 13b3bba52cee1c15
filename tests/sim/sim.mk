# Four-state reset and scan shift simulations

.PHONY: four-state scan-shift

four-state:
	bash tests/sim/run_four_state.sh

scan-shift:
	bash tests/sim/run_scan_shift.sh
