# FOUR-STATE AND SCAN SHIFT CHECKS
.PHONY: four-state scan-shift

four-state:
	scripts/four_state.sh
