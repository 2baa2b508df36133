# FOUR-STATE AND SCAN SHIFT CHECKS
SCAN_ODB ?= $(FLOW)/3_place.odb
SCAN_CHAINS ?=
SCAN_SPARES ?= $(dir $(SCAN_ODB))spare_cells.txt

.PHONY: four-state scan-shift

four-state:
	scripts/four_state.sh

# Without SCAN_CHAINS the chain file is traced from the database's own netlist.
scan-shift: $(SCAN_ODB) $(SCAN_CHAINS)
	scripts/scan_shift.sh --odb $(SCAN_ODB) --spares $(SCAN_SPARES) --build build/checks/scan_$(SETTINGS) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))
