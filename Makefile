BUILD := build/flow
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64
FUNC_SDC := constraints/ulrx_func.sdc
FLOW_LIBRARY := flow/settings.tcl flow/setup.tcl flow/scan.tcl

export FLOW_RESULTS := $(BUILD)
export FLOW_NETLIST := $(BUILD)/synth/synth.v
export FLOW_SDC := $(FUNC_SDC)

include tools/tools.mk
include tools/verif.mk
include flow/verif.mk

.PHONY: all test function ci synth floorplan place cts eqcheck early check check-fails picture clean FORCE
all: place

# TESTS
# What continuous integration runs: the model's own tests, the sign-off function checks on the RTL and
# bench, the four-state X check, then the layout through placement with its checks.
test:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) function
	$(MAKE) xcheck xcheck-fails
	$(MAKE) ci

function:
	signoff run signoff/ulrx.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-function

# CI
# Synthesis and layout through global placement, then equivalence, the early sign-off and the
# floorplan check, in this order; the floorplan check must also fail on its bad case.
ci:
	$(MAKE) place
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) check
	$(MAKE) check-fails
	$(MAKE) scan-shift
	$(MAKE) scan-shift-fails

# SYNTHESIS
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth.stamp: FORCE
	@python3 scripts/content_stamp.py $@ design.json $(DESIGN_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) \
	    --setting 'synthesis=$(value run_synthesis)'

$(BUILD)/synth/synth.v: $(BUILD)/synth.stamp
	mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth,$(FUNC_SDC),$(DESIGN_FILES)) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; false)
	python3 scripts/cell_counts.py $@ > $(BUILD)/synth/units.rpt

# FLOORPLAN, PINS, GRID AND SCAN FLOPS
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.stamp: $(BUILD)/synth/synth.v FORCE
	@python3 scripts/content_stamp.py $@ $< $(FUNC_SDC) $(FLOW_LIBRARY) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
	    $(LAYOUT_HOOKS) --setting 'layout=$(value run_layout)'

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_layout,flow/floorplan.tcl) > $(BUILD)/floorplan.log 2>&1 || (tail -30 $(BUILD)/floorplan.log; false)

# PLACEMENT AND SCAN CHAINS
place: $(BUILD)/placed.def

$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	@python3 scripts/content_stamp.py $@ $< $(FUNC_SDC) $(FLOW_LIBRARY) flow/place.tcl \
	    $(LAYOUT_HOOKS) --setting 'layout=$(value run_layout)'

$(BUILD)/placed.def: $(BUILD)/place.stamp
	$(call run_layout,flow/place.tcl) > $(BUILD)/place.log 2>&1 || (tail -30 $(BUILD)/place.log; false)

# CLOCK TREE AND TIMING REPAIR
cts: $(BUILD)/cts.odb

$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	@python3 scripts/content_stamp.py $@ $< $(FUNC_SDC) $(FLOW_LIBRARY) flow/cts.tcl \
	    $(LAYOUT_HOOKS) --setting 'layout=$(value run_layout)'

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run_layout,flow/cts.tcl) > $(BUILD)/cts.log 2>&1 || (tail -30 $(BUILD)/cts.log; false)

$(BUILD)/place.odb: $(BUILD)/placed.def

# EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
eqcheck: $(BUILD)/eqcheck.pass

$(BUILD)/eqcheck.pass: $(BUILD)/placed.def
	$(call run_equivalence,$(realpath $(BUILD))/eqcheck,$(realpath $(BUILD))/placed.v,$(DESIGN_FILES),$(BUILD)/synth/stages)
	touch $@

# EARLY SIGN-OFF AND FLOORPLAN CHECK
early: $(BUILD)/placed.def
	signoff run signoff/ulrx.toml --early $(BUILD)/placed.def

check: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings flow/settings.tcl

check-fails:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --settings tests/cases/floorplan_bad/settings.tcl > $(BUILD)/check_fails.log 2>&1
	grep -q "orientation S is not" $(BUILD)/check_fails.log

# PICTURE
# A small picture of the placed block for the README; runs/layout.png is written by this target.
# Cells are drawn only at a fine resolution, so the picture is made large and then scaled down.
picture: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$(realpath $(BUILD))/layout.png \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -10 $(BUILD)/picture.log; false)
	convert $(BUILD)/layout.png -resize 640x -colors 32 runs/layout.png

clean:
	rm -rf $(BUILD)
