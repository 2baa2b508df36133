SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TAPS ?= 8
FLOW := build/flow
OPENROAD := openroad -no_init -exit
RTL := $(sort $(wildcard rtl/*.sv))

# A stage reruns when the content of its inputs changes. Each stamp holds the
# checksums of the committed files of one stage and is rewritten only when they
# differ, so that touching a file without changing it rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth synth-study floorplan global-place place ci-flow utilization band-density signoff-function ci FORCE

# SYNTHESIS
SYNTH_DIR := $(if $(filter 8,$(TAPS)),$(FLOW),build/synth_taps$(TAPS))
SYNTH_INPUTS := $(RTL) flow/setup.tcl flow/synth.tcl flow/abc.script

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),TAPS=$(TAPS))

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.stamp
	TAPS=$(TAPS) SYNTH_OUT=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl > /dev/null
	python3 flow/synth_report.py $(SYNTH_DIR)/synth_stat.json | tee $(SYNTH_DIR)/synth_cells.txt

# The study keeps the hierarchy, so that each unit's area can be read.
synth-study:
	mkdir -p build/synth_study
	for taps in 6 7 8; do \
	  TAPS=$$taps SYNTH_OUT=build/synth_study/taps$$taps SYNTH_HIERARCHY=1 \
	    yosys -q -l build/synth_study/taps$$taps.log -c flow/synth.tcl > /dev/null & \
	done; wait
	for taps in 6 7 8; do \
	  echo "TAPS $$taps"; python3 flow/synth_report.py build/synth_study/taps$$taps/synth_stat.json; \
	done | tee build/synth_study/summary.txt

# FLOORPLAN AND GRID
$(FLOW)/floorplan.stamp: FORCE
	$(call stamp,flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl constraints/func.sdc constraints/shift.sdc,$(FLOW_CELL_AREA))

$(FLOW)/2_1_floorplan.odb: $(FLOW)/synth.v $(FLOW)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW)/2_1_floorplan.log

$(FLOW)/grid.stamp: FORCE
	$(call stamp,flow/pdn.tcl)

$(FLOW)/2_2_grid.odb: $(FLOW)/2_1_floorplan.odb $(FLOW)/grid.stamp
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW)/2_2_grid.log

floorplan: $(FLOW)/2_2_grid.odb

# PLACEMENT
$(FLOW)/global.stamp: FORCE
	$(call stamp,flow/global_place.tcl flow/scan_stitch.tcl)

$(FLOW)/3_1_global.odb: $(FLOW)/2_2_grid.odb $(FLOW)/global.stamp
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW)/3_1_global.log

$(FLOW)/place.stamp: FORCE
	$(call stamp,flow/place.tcl scripts/layout_image.py)

LEFS := /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,256x48 256x32 256x16 256x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)

$(FLOW)/3_place.odb: $(FLOW)/3_1_global.odb $(FLOW)/place.stamp
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW)/3_place.log
	klayout -zz -r scripts/layout_image.py -rd def_file=$(FLOW)/3_place.def -rd png=$(FLOW)/3_place.png -rd lefs="$(LEFS)" > $(FLOW)/3_place_image.log 2>&1

global-place: $(FLOW)/3_1_global.odb
place: $(FLOW)/3_place.odb

ODB ?= $(FLOW)/3_place.odb
utilization:
	UTILIZATION_ODB=$(ODB) $(OPENROAD) flow/utilization.tcl 2>&1 | grep '^utilization'

band-density:
	BAND_ODB=$(ODB) $(OPENROAD) flow/band_density.tcl 2>&1 | grep '^fft band'

# CI CHECKS
# The flow runs through global placement. Each mode's constraints are read in
# a session of their own, then the target check and sign-off's early run
# judge the same database.
ci-flow: $(FLOW)/3_1_global.odb
	CHECK_ODB=$(FLOW)/3_1_global.odb CHECK_MODE=shift $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(FLOW)/check_shift.log
	CHECK_ODB=$(FLOW)/3_1_global.odb CHECK_MODE=func $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(FLOW)/check_func.log
	FLOORPLAN_ODB=$(FLOW)/2_1_floorplan.odb PLACED_ODB=$(FLOW)/3_1_global.odb $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(FLOW)/check_targets.log
	signoff run signoff/meuse_mcr.toml --early $(FLOW)/3_1_global.odb 2>&1 | tee $(FLOW)/signoff_early.log

# TESTBENCH AND MODEL
include tb/bench.mk
include model/cases.mk

# FUNCTION CHECKS
# Sign-off builds and runs the bench itself, so this needs only the sources.
signoff-function:
	mkdir -p build
	signoff run signoff/meuse_mcr.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function 2>&1 | tee build/signoff_function.log

ci: signoff-function ci-flow
