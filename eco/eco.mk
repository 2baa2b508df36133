# METAL REVISIONS
# ECO_RELEASE names the metal revision. Each starts from the routed database
# of the one before it, and its patches apply to a copy of the sources, so
# that rtl/ and tb/ stay as they are and make still rebuilds release 1.2.
ECO_RELEASE ?= 1.2.1
ifeq ($(ECO_RELEASE),1.2.1)
ECO_START := build/flow
ECO_PATCHES := eco/revision_rtl.patch eco/revision_bench.patch
ECO_EDITS :=
ECO_CONFIG := signoff/meuse_mcr_eco.toml
else ifeq ($(ECO_RELEASE),1.2.2)
ECO_START := build/flow_1.2.1
ECO_PATCHES := eco/revision_rtl.patch eco/revision_bench.patch eco/tick_rtl.patch eco/tick_bench.patch
ECO_EDITS := eco/tick_take_edits.txt
ECO_CONFIG := signoff/meuse_mcr_eco_1.2.2.toml
else
$(error ECO_RELEASE is 1.2.1 or 1.2.2, not $(ECO_RELEASE))
endif
ECO_DIR := build/eco_$(ECO_RELEASE)
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := build/flow_$(ECO_RELEASE)
ECO_SYNTH_SCRIPTS := flow/setup.tcl flow/synth.tcl flow/abc.script flow/abc_1.1.script

.PHONY: eco-source eco-synth eco-revision eco-views eco-function eco-four-state eco-signoff

# PATCHED SOURCES
# The bench reads tests/cases from the project's root, so the copy takes
# only the RTL, the bench and design.json. The synthesis scripts are copied
# beside them because flow/setup.tcl finds the RTL from its own folder.
$(ECO_DIR)/source.stamp: FORCE
	$(call stamp,$(RTL) $(wildcard tb/*) design.json $(ECO_PATCHES) $(ECO_SYNTH_SCRIPTS))

$(ECO_DIR)/design.json: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb design.json $(ECO_SRC)/
	cp $(ECO_SYNTH_SCRIPTS) $(ECO_SRC)/flow/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + path for path in design["files"]]; \
	  design["inc"] = [prefix + path for path in design["inc"]]; \
	  design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [prefix + path for path in design["bench"]["inc"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-source: $(ECO_DIR)/design.json

# SYNTHESIS OF THE PATCHED COPY
$(ECO_DIR)/synth.v: $(ECO_DIR)/design.json
	TAPS=8 FLOW_SETTINGS=1.1 SYNTH_OUT=$(ECO_DIR) yosys -q -l $(ECO_DIR)/synth.log -c $(ECO_SRC)/flow/synth.tcl > /dev/null
	python3 flow/synth_report.py $(ECO_DIR)/synth_stat.json | tee $(ECO_DIR)/synth_cells.txt

eco-synth: $(ECO_DIR)/synth.v

# The ECO rules are left out of a make that runs the hand-off views with
# FLOW set to the ECO's folder, where the flow's own rule names the same
# database.
ifneq ($(FLOW),$(ECO_FLOW))

# ECO ON THE ROUTED DATABASE
# The touched nets are routed with Metal2 as the top layer first, and with
# Metal3 or Metal4 only where that fails. The nets that lose their reader
# lose their wires too, so the masks that change also follow from how the
# start database routed those.
ECO_TCL := env FLOW_DIR=$(ECO_FLOW) ECO_START=$(ECO_START)/6_final.odb ECO_MOVES=$(ECO_FLOW)/eco_moves.txt \
  ECO_EDITS=$(ECO_EDITS) $(OPENROAD) flow/eco_revision.tcl

$(ECO_FLOW)/eco.stamp: FORCE
	$(call stamp,flow/eco_revision.tcl flow/setup.tcl flow/corners.tcl flow/extract.tcl flow/clock_report.tcl constraints/func.sdc scripts/eco_revision.py $(ECO_EDITS))

$(ECO_FLOW)/eco_moves.txt: $(ECO_START)/6_final.odb $(ECO_DIR)/synth.v scripts/eco_revision.py
	mkdir -p $(ECO_FLOW)
	python3 scripts/eco_revision.py moves --start $(ECO_START)/6_final.def --netlist $(ECO_DIR)/synth.v \
	  --out $@ | tee $(ECO_FLOW)/eco_moves.log

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/eco_moves.txt $(ECO_FLOW)/eco.stamp
	rm -f $(ECO_FLOW)/6_final.* $(ECO_FLOW)/eco_patched.* $(ECO_FLOW)/eco_wires.txt $(ECO_FLOW)/eco_top_layer.txt $(ECO_FLOW)/eco_route_*.log
	ECO_STEP=patch $(ECO_TCL) 2>&1 | tee $(ECO_FLOW)/eco_patch.log
ifneq ($(ECO_EDITS),)
	status=0; env FLOW_DIR=$(ECO_FLOW)/bad_edits ECO_STEP=patch ECO_START=$(ECO_START)/6_final.odb ECO_MOVES=$(ECO_FLOW)/eco_moves.txt \
	  ECO_EDITS=tests/cases/eco_edits_wrong_count.txt $(OPENROAD) flow/eco_revision.tcl > $(ECO_FLOW)/eco_patch_bad.log 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q "has 3 loads, and the edit expects 4" $(ECO_FLOW)/eco_patch_bad.log \
	  || { echo "eco: the patch step took an edit whose load count is wrong"; exit 1; }
endif
	for layer in Metal2 Metal3 Metal4; do \
	  if ECO_STEP=route ECO_TOP_LAYER=$$layer $(ECO_TCL) > $(ECO_FLOW)/eco_route_$$layer.log 2>&1; then \
	    echo "eco: touched nets routed with $$layer as the top layer"; echo $$layer > $(ECO_FLOW)/eco_top_layer.txt; break; \
	  fi; \
	  tail -n 5 $(ECO_FLOW)/eco_route_$$layer.log; \
	done
	test -s $(ECO_FLOW)/eco_top_layer.txt || { echo "eco: the held routing failed with every top layer"; exit 1; }
	ECO_STEP=finish $(ECO_TCL) 2>&1 | tee $(ECO_FLOW)/eco_finish.log
	python3 scripts/eco_revision.py held --start $(ECO_START)/6_final.def --eco $(ECO_FLOW)/6_final.def \
	  --touched $(ECO_FLOW)/eco_touched_nets.txt --added $(ECO_FLOW)/eco_added_nets.txt | tee $(ECO_FLOW)/eco_held.log
	status=0; python3 scripts/eco_revision.py held --start tests/cases/eco_start.def --eco tests/cases/eco_moved.def \
	  --touched tests/cases/eco_touched.txt --added /dev/null > $(ECO_FLOW)/eco_held_bad.log || status=$$?; \
	  cat $(ECO_FLOW)/eco_held_bad.log; \
	  test $$status -eq 1 && grep -q "^FAIL held net reader_out differs" $(ECO_FLOW)/eco_held_bad.log \
	  || { echo "eco: the held-net check missed the moved neighbour of the bad case"; exit 1; }
	for corner in slow typ fast; do \
	  CLOCK_ODB=$(ECO_FLOW)/6_final.odb CLOCK_SPEF=$(ECO_FLOW)/6_final_$$corner.spef CLOCK_CORNER=$$corner FLOW_DIR=$(ECO_FLOW) \
	    $(OPENROAD) flow/clock_report.tcl > $(ECO_FLOW)/6_final_clock_$$corner.log 2>&1; \
	done

$(ECO_FLOW)/gds.stamp: FORCE
	$(call stamp,flow/gds.py scripts/eco_layers.py)

# The masks whose shapes changed are found by comparing every layer of the
# two streams. A change on a base layer fails.
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb $(ECO_START)/6_final.gds $(ECO_FLOW)/gds.stamp
	klayout -zz -r flow/gds.py -rd design=meuse_mcr -rd def_file=$(ECO_FLOW)/6_final.def -rd gds=$@ \
	  -rd lefs="$(LEFS)" -rd cells="$(CELL_GDS)" 2>&1 | tee $(ECO_FLOW)/6_final_gds.log
	test -s $@
	klayout -zz -r scripts/eco_layers.py -rd design=meuse_mcr -rd start=$(ECO_START)/6_final.gds -rd eco=$@ \
	  -rd out=$(ECO_FLOW)/eco_layers.txt 2>&1 | tee $(ECO_FLOW)/eco_layers.log
	for case in start moved; do \
	  klayout -zz -r flow/gds.py -rd design=meuse_mcr -rd def_file=tests/cases/eco_$$case.def -rd gds=$(ECO_FLOW)/eco_case_$$case.gds \
	    -rd lefs="$(wordlist 1,2,$(LEFS))" -rd cells="$(firstword $(CELL_GDS))" > $(ECO_FLOW)/eco_case_$$case.log 2>&1; \
	done
	status=0; klayout -zz -r scripts/eco_layers.py -rd design=meuse_mcr -rd start=$(ECO_FLOW)/eco_case_start.gds \
	  -rd eco=$(ECO_FLOW)/eco_case_moved.gds -rd out=$(ECO_FLOW)/eco_layers_bad.txt > $(ECO_FLOW)/eco_layers_bad.log 2>&1 || status=$$?; \
	  tail -n 1 $(ECO_FLOW)/eco_layers_bad.log; \
	  test $$status -eq 1 && grep -q "so the change is not metal-only" $(ECO_FLOW)/eco_layers_bad.log \
	  || { echo "eco: the layer comparison missed the moved cell of the bad case"; exit 1; }

eco-revision: $(ECO_FLOW)/6_final.gds

# HAND-OFF VIEWS
# The views recipe runs with FLOW set to the ECO's folder. Its database and
# stream are taken as they are, so that the flow's rule for them, which
# starts from the margin stage, never runs there. The spare list keeps
# every placed spare cell, those that an ECO put to use too, since they keep
# their names; eco_used_spares.txt names the ones that this ECO used.
eco-views: $(ECO_FLOW)/6_final.gds
	cp $(ECO_START)/spare_cells.txt $(ECO_FLOW)/spare_cells.txt
	rm -f $(ECO_FLOW)/views/SHA256SUMS
	$(MAKE) views FLOW=$(ECO_FLOW) -o $(ECO_FLOW)/6_final.odb -o $(ECO_FLOW)/6_final.gds

endif

# SIGN-OFF
# The function checks need only the patched sources, and CI runs them.
eco-function: $(ECO_DIR)/design.json
	mkdir -p build/signoff
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j 8 --out build/signoff/eco_function_$(ECO_RELEASE) 2>&1 | tee $(ECO_DIR)/signoff_function.log

# The four-state run of the patched sources.
eco-four-state: $(ECO_DIR)/design.json
	scripts/four_state.sh --rtl $(ECO_SRC) --build build/checks/four_state_$(ECO_RELEASE)

eco-signoff: eco-views
	mkdir -p build/signoff
	signoff run $(ECO_CONFIG) -j 8 --out build/signoff/eco_$(ECO_RELEASE) 2>&1 | tee $(ECO_DIR)/signoff_full.log
