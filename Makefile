SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TAPS ?= 8

# FLOW SETTINGS
# SETTINGS names the flow's settings for synthesis, the clock tree, useful
# skew and repair (Meuse-MCR specification, Flow settings): 1.1, the
# default, builds release 1.1's layout, and 1.0.1 the settings of release
# 1.0.1. Each has a build folder of its own, and every stamp names the
# settings, so that a stage built with one is never taken for the other.
SETTINGS ?= 1.1
ifeq ($(SETTINGS),1.1)
FLOW ?= build/flow
else ifeq ($(SETTINGS),1.0.1)
FLOW ?= build/flow_1.0.1
else
$(error SETTINGS is 1.1 or 1.0.1, not $(SETTINGS))
endif
export FLOW_DIR := $(FLOW)
export FLOW_SETTINGS := $(SETTINGS)
OPENROAD := openroad -no_init -exit
RTL := $(sort $(wildcard rtl/*.sv))

# A stage reruns when the content of its inputs changes. Each stamp holds the
# checksums of the committed files of one stage and is rewritten only when they
# differ, so that touching a file without changing it rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo "SETTINGS=$(SETTINGS) $(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth synth-study floorplan global-place place ci-flow utilization band-density signoff-function ci signoff FORCE

# SYNTHESIS
SYNTH_DIR := $(if $(filter 8,$(TAPS)),$(FLOW),build/synth_taps$(TAPS)_$(SETTINGS))
SYNTH_INPUTS := $(RTL) flow/setup.tcl flow/synth.tcl flow/abc.script flow/abc_1.1.script

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),TAPS=$(TAPS) SYNTH_ADDER=$(SYNTH_ADDER) SYNTH_WIRE_ALLOWANCE_PS=$(SYNTH_WIRE_ALLOWANCE_PS))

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
	$(call stamp,flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl constraints/func.sdc constraints/shift.sdc)

$(FLOW)/2_1_floorplan.odb: $(FLOW)/synth.v $(FLOW)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW)/2_1_floorplan.log

$(FLOW)/grid.stamp: FORCE
	$(call stamp,flow/pdn.tcl)

$(FLOW)/2_2_grid.odb: $(FLOW)/2_1_floorplan.odb $(FLOW)/grid.stamp
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW)/2_2_grid.log

floorplan: $(FLOW)/2_2_grid.odb

# PLACEMENT
$(FLOW)/global.stamp: FORCE
	$(call stamp,flow/global_place.tcl flow/scan_stitch.tcl flow/revision_pairs.tcl flow/spare_cells.tcl)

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

.PHONY: cts route finish gds views clock-report cell-census spare-report

# CLOCK TREE
# The tree is built in one session and repaired in the next, which reads the
# SDC with the tree in place.
$(FLOW)/cts.stamp: FORCE
	$(call stamp,flow/setup.tcl flow/corners.tcl flow/cts.tcl flow/cts_repair.tcl flow/clock_report.tcl constraints/func.sdc)

$(FLOW)/4_cts.odb: $(FLOW)/3_place.odb $(FLOW)/cts.stamp
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW)/4_1_cts.log
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(FLOW)/4_cts.log
	for corner in slow typ fast; do \
	  CLOCK_ODB=$(FLOW)/4_cts.odb CLOCK_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl > $(FLOW)/4_cts_clock_$$corner.log 2>&1; \
	done

cts: $(FLOW)/4_cts.odb

# ROUTING
# Global routing stops on overflow, and on slack below the floors that
# flow/route.tcl states, before the detailed router starts.
$(FLOW)/route.stamp: FORCE
	$(call stamp,flow/route.tcl flow/route_detail.tcl)

$(FLOW)/5_route.odb: $(FLOW)/4_cts.odb $(FLOW)/route.stamp
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW)/5_1_grt.log
	$(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(FLOW)/5_route.log

route: $(FLOW)/5_route.odb

# POST-ROUTE REPAIR
# Slew, capacitance, setup and hold are repaired on extracted parasitics, and
# the nets that changed are routed again.
.PHONY: eco margin

$(FLOW)/eco.stamp: FORCE
	$(call stamp,flow/corners.tcl flow/extract.tcl flow/eco.tcl constraints/func.sdc)

$(FLOW)/5_2_eco.odb: $(FLOW)/5_route.odb $(FLOW)/eco.stamp
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW)/5_2_eco.log

eco: $(FLOW)/5_2_eco.odb

# Nets within a tenth of their slew or SRAM-output load limit get a buffer,
# because sign-off's extraction reads a little above ours.
$(FLOW)/margin.stamp: FORCE
	$(call stamp,flow/corners.tcl flow/extract.tcl flow/eco_margin.tcl constraints/func.sdc)

$(FLOW)/5_3_margin.odb: $(FLOW)/5_2_eco.odb $(FLOW)/margin.stamp
	$(OPENROAD) flow/eco_margin.tcl 2>&1 | tee $(FLOW)/5_3_margin.log

margin: $(FLOW)/5_3_margin.odb

# FILL AND FINAL DATABASE
$(FLOW)/finish.stamp: FORCE
	$(call stamp,flow/finish.tcl flow/extract.tcl flow/spare_report.tcl scripts/layout_image.py)

$(FLOW)/6_final.odb: $(FLOW)/5_3_margin.odb $(FLOW)/finish.stamp
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW)/6_final.log
	for corner in slow typ fast; do \
	  CLOCK_ODB=$(FLOW)/6_final.odb CLOCK_SPEF=$(FLOW)/6_final_$$corner.spef CLOCK_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl > $(FLOW)/6_final_clock_$$corner.log 2>&1; \
	done
	klayout -zz -r scripts/layout_image.py -rd def_file=$(FLOW)/6_final.def -rd png=$(FLOW)/6_final.png -rd lefs="$(LEFS)" > $(FLOW)/6_final_image.log 2>&1
	SPARE_ODB=$(FLOW)/6_final.odb $(OPENROAD) flow/spare_report.tcl 2>&1 | tee $(FLOW)/6_final_spares.log
	grep -q "^SPARE PASS" $(FLOW)/6_final_spares.log
	status=0; SPARE_ODB=$(FLOW)/6_final.odb SPARE_RADIUS_UM=20 $(OPENROAD) flow/spare_report.tcl > $(FLOW)/6_final_spares_bad.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q "^SPARE FAIL" $(FLOW)/6_final_spares_bad.log || { echo "finish: the spare check passed at a 20 um radius"; exit 1; }

finish: $(FLOW)/6_final.odb

ODB_SPARES ?= $(FLOW)/6_final.odb
spare-report:
	SPARE_ODB=$(ODB_SPARES) $(OPENROAD) flow/spare_report.tcl

# GDS
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,256x48 256x32 256x16 256x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(macro)_c2_bm_bist.gds)

$(FLOW)/gds.stamp: FORCE
	$(call stamp,flow/gds.py)

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb $(FLOW)/gds.stamp
	klayout -zz -r flow/gds.py -rd design=meuse_mcr -rd def_file=$(FLOW)/6_final.def -rd gds=$@ \
	  -rd lefs="$(LEFS)" -rd cells="$(CELL_GDS)" 2>&1 | tee $(FLOW)/6_final_gds.log
	test -s $@

gds: $(FLOW)/6_final.gds

# HAND-OFF VIEWS
# Every view is written to $(FLOW)/views under a fixed name. Each Liberty
# corner and each mode's SDC comes from a session of its own. The LEF check
# must pass on the abstract and must find every fault of the bad case. The
# chain trace must fail on a copy of the netlist without one spare flip-flop.
VIEWS := $(FLOW)/views
VIEW_FILES := meuse_mcr.gds meuse_mcr.lef meuse_mcr_slow.lib meuse_mcr_fast.lib meuse_mcr.v \
  meuse_mcr_slow.spef meuse_mcr_fast.spef meuse_mcr_func.sdc meuse_mcr_shift.sdc meuse_mcr_capture.sdc meuse_mcr_scan_chains.txt
LEF_CHECKS := outline keepout chip_layer pin_layer pin_edge supply cover antenna_missing antenna_value
VIEW_INPUTS := flow/setup.tcl flow/corners.tcl flow/abstract.tcl flow/views.tcl flow/views_sdc.tcl \
  scripts/check_lef.py scripts/compare_views.py constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
  tests/cases/abstract_bad.lef tests/cases/abstract_bad_outline.txt tests/cases/abstract_bad_antenna.txt \
  scripts/pin_map.py tests/cases/pin_off_edge.lef scripts/scan_chains.py

$(FLOW)/views.stamp: FORCE
	$(call stamp,$(VIEW_INPUTS))

$(VIEWS)/SHA256SUMS: $(FLOW)/6_final.odb $(FLOW)/6_final.gds $(FLOW)/views.stamp
	mkdir -p $(VIEWS)
	rm -f $(addprefix $(VIEWS)/,$(VIEW_FILES) SHA256SUMS)
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(FLOW)/views_abstract.log
	python3 scripts/check_lef.py $(VIEWS)/meuse_mcr.lef $(FLOW)/abstract_outline.txt $(FLOW)/abstract_antenna.txt | tee $(FLOW)/check_lef.log
	status=0; python3 scripts/check_lef.py tests/cases/abstract_bad.lef tests/cases/abstract_bad_outline.txt tests/cases/abstract_bad_antenna.txt \
	  > $(FLOW)/check_lef_bad.log || status=$$?; \
	  cat $(FLOW)/check_lef_bad.log; \
	  test $$status -eq 1 || { echo "views: the LEF check gave status $$status on the bad case, expected 1"; exit 1; }
	for check in $(LEF_CHECKS); do \
	  grep -q "^FAIL $$check:" $(FLOW)/check_lef_bad.log || { echo "views: the LEF check missed the bad case's $$check fault"; exit 1; }; \
	done
	cp $(FLOW)/6_final.gds $(VIEWS)/meuse_mcr.gds
	for corner in slow fast; do \
	  cp $(FLOW)/6_final_$$corner.spef $(VIEWS)/meuse_mcr_$$corner.spef; \
	  VIEWS_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW)/views_$$corner.log; \
	done
	python3 scripts/scan_chains.py trace $(VIEWS)/meuse_mcr.v --cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  --rtl $(RTL) --sdc constraints/shift.sdc --spares $(FLOW)/spare_cells.txt \
	  --table $(FLOW)/views_scan_trace.txt --chains $(VIEWS)/meuse_mcr_scan_chains.txt
	spare=$$(awk 'NR > 1 && $$2 ~ /^sg13g2_sdf/ { print $$1; exit }' $(FLOW)/spare_cells.txt); \
	  awk -v spare="$$spare" '$$2 == spare { skip = 1 } !skip { print } /;[ \t]*$$/ { skip = 0 }' $(VIEWS)/meuse_mcr.v > $(FLOW)/views_spare_missing.v; \
	  status=0; python3 scripts/scan_chains.py trace $(FLOW)/views_spare_missing.v --cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    --rtl $(RTL) --sdc constraints/shift.sdc --spares $(FLOW)/spare_cells.txt \
	    --table $(FLOW)/views_scan_trace_bad.txt --chains $(FLOW)/views_scan_chains_bad.txt > /dev/null || status=$$?; \
	  grep "^PROBLEM spare" $(FLOW)/views_scan_trace_bad.txt || true; \
	  test -n "$$spare" && test $$status -eq 1 && grep -q "^PROBLEM spare flip-flops:" $(FLOW)/views_scan_trace_bad.txt \
	    || { echo "views: the chain trace did not fail on the netlist without spare $$spare"; exit 1; }
	for mode in func shift capture; do \
	  VIEWS_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(FLOW)/views_sdc_$$mode.log; \
	  if grep -E '^\[(WARNING|ERROR)' $(FLOW)/views_sdc_$$mode.log; then \
	    echo "views: the netlist, SPEF or SDC view of $$mode gave warnings"; exit 1; \
	  fi; \
	done
	python3 scripts/compare_views.py $(foreach corner,slow fast,$(VIEWS)/meuse_mcr_$(corner).lib $(FLOW)/views_arcs_$(corner).txt) | tee $(FLOW)/views_timing.txt
	cd $(VIEWS) && for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	if grep -n -E '^[[:space:]]*(source|proc)[[:space:]]' $(VIEWS)/*.sdc; then \
	  echo "views: an SDC view sources a file or defines a procedure"; exit 1; \
	fi
	python3 scripts/pin_map.py $(VIEWS)/meuse_mcr.lef > $(FLOW)/pin_map.rst
	python3 scripts/pin_map.py --supply $(VIEWS)/meuse_mcr.lef > $(FLOW)/supply_map.rst
	if python3 scripts/pin_map.py tests/cases/pin_off_edge.lef > /dev/null; then \
	  echo "views: the pin map accepted a pin that touches no edge"; exit 1; \
	fi
	cd $(VIEWS) && sha256sum $(VIEW_FILES) > SHA256SUMS

views: $(VIEWS)/SHA256SUMS

CLOCK_ODB ?= $(FLOW)/4_cts.odb
clock-report:
	for corner in slow typ fast; do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl 2>&1 | grep -A30 '^clock '; \
	done

# Hold between the clocks in capture with both pulsed on one edge, from the
# routed database and the SPEF of each corner beside it.
.PHONY: capture-hold
CAPTURE_ODB ?= $(FLOW)/6_final.odb
CAPTURE_SPEF_DIR ?= $(patsubst %/,%,$(dir $(CAPTURE_ODB)))
capture-hold:
	for corner in slow typ fast; do \
	  CAPTURE_ODB=$(CAPTURE_ODB) CAPTURE_SPEF=$(CAPTURE_SPEF_DIR)/$(basename $(notdir $(CAPTURE_ODB)))_$$corner.spef CAPTURE_CORNER=$$corner \
	    $(OPENROAD) flow/capture_hold.tcl 2>&1 | tee $(FLOW)/capture_hold_$$corner.log | grep -A6 '^corner '; \
	done

ODB ?= $(FLOW)/3_place.odb
utilization:
	UTILIZATION_ODB=$(ODB) $(OPENROAD) flow/utilization.tcl 2>&1 | grep '^utilization'

cell-census:
	CENSUS_ODB=$(ODB) $(OPENROAD) flow/cell_census.tcl 2>&1 | sed -n '/^kind/,$$p'

band-density:
	BAND_ODB=$(ODB) $(OPENROAD) flow/band_density.tcl 2>&1 | grep '^fft band'

# CI CHECKS
# The flow runs through global placement. Each mode's constraints are read in
# a session of their own, then the target check and sign-off's early run
# judge the same database.
ci-flow: $(FLOW)/3_1_global.odb
	CHECK_ODB=$(FLOW)/3_1_global.odb CHECK_MODE=shift $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(FLOW)/check_shift.log
	CHECK_ODB=$(FLOW)/3_1_global.odb CHECK_MODE=capture $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(FLOW)/check_capture.log
	CHECK_ODB=$(FLOW)/3_1_global.odb CHECK_MODE=func $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(FLOW)/check_func.log
	FLOORPLAN_ODB=$(FLOW)/2_1_floorplan.odb PLACED_ODB=$(FLOW)/3_1_global.odb SPARE_LIST=$(FLOW)/spare_cells.txt \
	  $(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(FLOW)/check_targets.log
	signoff run signoff/meuse_mcr.toml --early $(FLOW)/3_1_global.odb 2>&1 | tee $(FLOW)/signoff_early.log

# The target check and the flow check must fail on a copy of the placed
# database from which one spare flip-flop is removed, against the unchanged
# spare list.
.PHONY: target-check-spares
target-check-spares: $(FLOW)/3_1_global.odb
	SPARE_SOURCE_ODB=$(FLOW)/3_1_global.odb SPARE_REMOVED_ODB=$(FLOW)/check_targets_spare_missing.odb \
	  $(OPENROAD) tests/cases/spare_flop_removed.tcl 2>&1 | tee $(FLOW)/check_targets_spare_missing.log
	status=0; FLOORPLAN_ODB=$(FLOW)/2_1_floorplan.odb PLACED_ODB=$(FLOW)/check_targets_spare_missing.odb SPARE_LIST=$(FLOW)/spare_cells.txt \
	  $(OPENROAD) flow/check_targets.tcl > $(FLOW)/check_targets_bad.log 2>&1 || status=$$?; \
	  grep "^TARGET FAIL" $(FLOW)/check_targets_bad.log || true; \
	  test $$status -ne 0 && grep -q "^TARGET FAIL spare flip-flops:" $(FLOW)/check_targets_bad.log \
	    || { echo "target-check-spares: the target check did not fail without a spare flip-flop"; exit 1; }
	status=0; CHECK_ODB=$(FLOW)/check_targets_spare_missing.odb CHECK_MODE=shift SPARE_LIST=$(FLOW)/spare_cells.txt \
	  $(OPENROAD) flow/check_flow.tcl > $(FLOW)/check_flow_bad.log 2>&1 || status=$$?; \
	  grep "^CHECK FAIL" $(FLOW)/check_flow_bad.log || true; \
	  test $$status -ne 0 && grep -q "^CHECK FAIL shift constraints: Warning: [0-9]* unclocked register pins, against" $(FLOW)/check_flow_bad.log \
	    || { echo "target-check-spares: the flow check did not fail without a spare flip-flop"; exit 1; }

# TESTBENCH AND MODEL
include tb/bench.mk
include model/cases.mk
include scripts/checks.mk
include eco/eco.mk

# FUNCTION CHECKS
# Sign-off builds and runs the bench itself, so this needs only the sources.
signoff-function:
	mkdir -p build
	signoff run signoff/meuse_mcr.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function 2>&1 | tee build/signoff_function.log

# The scan chains are stitched at global placement, so CI shifts through the
# globally placed database. The flow checks run with both settings, each in
# its own build folder, and the function checks of each metal revision run
# on its patched copy of the sources.
ci: signoff-function four-state
	$(MAKE) eco-function ECO_RELEASE=1.2.1
	$(MAKE) eco-function ECO_RELEASE=1.2.2
	$(MAKE) eco-four-state ECO_RELEASE=1.2.2
	$(MAKE) ci-flow SETTINGS=1.1 FLOW=build/flow
	$(MAKE) target-check-spares SETTINGS=1.1 FLOW=build/flow
	$(MAKE) scan-shift SETTINGS=1.1 FLOW=build/flow SCAN_ODB=build/flow/3_1_global.odb
	$(MAKE) ci-flow SETTINGS=1.0.1 FLOW=build/flow_1.0.1
	$(MAKE) scan-shift SETTINGS=1.0.1 FLOW=build/flow_1.0.1 SCAN_ODB=build/flow_1.0.1/3_1_global.odb

# FULL SIGN-OFF
# From a clean checkout this rebuilds every stage of release 1.2 to GDS and
# the views, runs the whole sign-off and the project's own scripts on it, and
# then does the same for the metal-only revisions 1.2.1 and 1.2.2, each of
# which starts from the routed database of the one before. It takes hours.
signoff: gds views
	mkdir -p build
	signoff run signoff/meuse_mcr.toml -D flow=$(FLOW) -j 8 2>&1 | tee build/signoff_full.log
	$(MAKE) four-state
	$(MAKE) scan-shift SCAN_ODB=$(FLOW)/6_final.odb SCAN_CHAINS=$(VIEWS)/meuse_mcr_scan_chains.txt
	for release in 1.2.1 1.2.2; do \
	  $(MAKE) eco-signoff ECO_RELEASE=$$release; \
	  $(MAKE) scan-shift SCAN_ODB=build/flow_$$release/6_final.odb SCAN_CHAINS=build/flow_$$release/views/meuse_mcr_scan_chains.txt; \
	done
	$(MAKE) eco-four-state ECO_RELEASE=1.2.2
