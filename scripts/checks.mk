# FOUR-STATE AND SCAN SHIFT CHECKS
SCAN_ODB ?= build/flow/3_place.odb

.PHONY: four-state scan-shift

four-state:
	scripts/four_state.sh

scan-shift: $(SCAN_ODB)
	scripts/scan_shift.sh --odb $(SCAN_ODB)
