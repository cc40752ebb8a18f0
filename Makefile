# BLOCKS
# ulrx (eight streams) builds in build/flow from design.json. Another block, such as ulrx10 (ten
# streams), builds in a folder of its own from its design file, with its own settings read after
# flow/settings.tcl and its own sign-off configuration.
BLOCK ?= ulrx
ifeq ($(BLOCK),ulrx)
BUILD := build/flow
DESIGN_JSON ?= design.json
BLOCK_SETTINGS :=
XCHECK_DEFINES :=
# The second bench's 51 netlist runs (17 runs from three seeds) had reached 12 after 900 s, the default,
# in the release attempt of commit 85aee73, on a machine loaded beyond its cores.
EXTRA_NETLIST_TIMEOUT ?= 5400
else ifeq ($(BLOCK),ulrx10)
BUILD := build/$(BLOCK)
DESIGN_JSON ?= designs/$(BLOCK).json
BLOCK_SETTINGS := flow/settings_$(BLOCK).tcl
VERIF_BUILD ?= $(BUILD)/verif
ACTIVITY_BUILD ?= $(BUILD)/activity
POWER_BUILD ?= $(BUILD)/power
# The second bench's 57 netlist runs (19 runs from three seeds) had reached 21 after 2,700 s, one at a
# time, in the release attempt of commit 85aee73, on a machine loaded beyond its cores.
EXTRA_NETLIST_TIMEOUT ?= 5400
XCHECK_DEFINES := XCHECK_TOP=ulrx10 XCHECK_STREAMS=10
else
$(error BLOCK is ulrx or ulrx10, not $(BLOCK))
endif
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACROS := fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64
FUNC_SDC := constraints/ulrx_func.sdc
SHIFT_SDC_FILE := constraints/ulrx_shift.sdc
FLOW_LIBRARY := flow/settings.tcl $(BLOCK_SETTINGS) flow/setup.tcl flow/threshold_recovery.tcl flow/scan.tcl

export FLOW_RESULTS := $(BUILD)
export FLOW_NETLIST := $(BUILD)/synth/synth.v
export FLOW_SDC := $(FUNC_SDC)
export SHIFT_SDC := $(SHIFT_SDC_FILE)
export FLOW_BLOCK := $(BLOCK)
export SYNTH_TOP := $(BLOCK)

include tools/tools.mk
include tools/verif.mk
include flow/verif.mk
include flow/activity.mk
include flow/hold.mk

.PHONY: all test test-ulrx test-ulrx10 function ci signoff-block release-2-1-check drc-seeds layout-ulrx layout-ulrx10 synth floorplan place cts route trim eco gds views equivalence early check check-fails picture clean scan-clock scan-clock-fails FORCE \
    measure utilization slvt clock-trees gray-buses measure-fails signoff signoff-timing \
    views-check views-check-fails reports handoff
all: place

# TESTS
# What continuous integration runs, for both blocks side by side on CPUs of their own: the model's own
# tests, the sign-off command's design and bench checks, the four-state X check, the assertions on their
# bad cases, then the layout through placement with its checks. Coverage and mutants run on ulrx10
# alone: both blocks share one RTL, ulrx10 elaborates all of it but what only two canceller lanes switch
# on, and that part is release 2.1's, whose coverage and mutants passed at its release (DR29).
test:
	python3 -m pytest -q tests/test_model.py
	$(MAKE) -j 2 test-ulrx test-ulrx10

test-ulrx:
	$(MAKE) function BLOCK=ulrx FUNCTION_CHECKS=lock,design,bench FUNCTION_JOBS=6
	$(MAKE) xcheck xcheck-fails BLOCK=ulrx
	$(MAKE) gate-assertions-fails BLOCK=ulrx
	$(MAKE) ready-late power-up-fails short-symbol-fails stop-start-fails BLOCK=ulrx
	$(MAKE) ci BLOCK=ulrx LAYOUT_CPUS=8-14

test-ulrx10:
	$(MAKE) function BLOCK=ulrx10
	$(MAKE) xcheck BLOCK=ulrx10
	$(MAKE) ready-late power-up short-symbol-fails stop-start-fails BLOCK=ulrx10
	$(MAKE) ci BLOCK=ulrx10 LAYOUT_CPUS=0-7

FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_JOBS := 8

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(BUILD)/signoff-function

# TAP COPY ASSERTION ON ITS BAD CASE
# Part of gate-assertions-fails, for either block. ulrx10's RTL, patched so that the tap copy starts at
# the tail's last beat, must fail the bench run that sends a taps packet directly behind its stream's
# tail, on the tap copy's assertion, and print no pass line. Files and bench defines are ulrx10's.
TAPS_BAD := $(VERIF_BUILD)/gate_bad/taps_copy
TAPS_DESIGN := designs/ulrx10.json
TAPS_BAD_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TAPS_DESIGN)"))["files"]))')
TAPS_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TAPS_DESIGN)"))["bench"]["defines"]))')

.PHONY: taps-copy-fails
gate-assertions-fails: taps-copy-fails

taps-copy-fails:
	rm -rf $(TAPS_BAD)
	mkdir -p $(TAPS_BAD)
	cp -r rtl $(TAPS_BAD)/
	patch -s -d $(TAPS_BAD) -p1 < tests/cases/taps_copy_overlap_bad.patch
	printf '%s\n' $(RTL_CELL_MODELS) $(MACRO_MODELS) $(addprefix $(TAPS_BAD)/,$(TAPS_BAD_FILES)) $(TB_ROOT)/ulrx_tb.sv > $(TAPS_BAD)/files.f
	! $(call simulate_rtl,ulrx_tb,$(TAPS_BAD)/files.f,1,$(TAPS_DEFINES)) +test=tapsbehind +period_ns=0.941 > $(TAPS_BAD)/tapsbehind.log 2>&1
	grep -m1 "taps written to a stream during its tap copy" $(TAPS_BAD)/tapsbehind.log
	! grep -q "BENCH PASS" $(TAPS_BAD)/tapsbehind.log

# CI
# Synthesis and layout through global placement, then equivalence, the early sign-off and the
# floorplan check, in this order; the equivalence job and the floorplan check must also fail on their
# bad cases.
ci:
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) equivalence-fails
	$(MAKE) early
	$(MAKE) check
	$(MAKE) check-fails
	$(MAKE) scan-shift
	$(MAKE) scan-shift-fails
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(BUILD)/placed.v

# SYNTHESIS
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth.stamp: FORCE
	@python3 scripts/content_stamp.py $@ $(DESIGN_JSON) $(DESIGN_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) \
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
	@python3 scripts/content_stamp.py $@ $< $(FUNC_SDC) $(SHIFT_SDC_FILE) $(FLOW_LIBRARY) flow/cts.tcl flow/clock_balance.tcl scripts/clock_trees.tcl \
	    $(LAYOUT_HOOKS) --setting 'layout=$(value run_layout)'

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run_layout,flow/cts.tcl) > $(BUILD)/cts.log 2>&1 || (tail -30 $(BUILD)/cts.log; false)

$(BUILD)/place.odb: $(BUILD)/placed.def

# ROUTING
route: $(BUILD)/route.odb

$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	@python3 scripts/content_stamp.py $@ $< $(FUNC_SDC) $(SHIFT_SDC_FILE) $(FLOW_LIBRARY) flow/route.tcl scripts/clock_trees.tcl \
	    $(LAYOUT_HOOKS) --setting 'layout=$(value run_layout)'

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call run_layout,flow/route.tcl) > $(BUILD)/route.log 2>&1 || (tail -30 $(BUILD)/route.log; false)

# INSERTION TRIM, CHOSEN AT SS ALONE
trim: $(BUILD)/trim_swaps.tsv

$(BUILD)/trim.stamp: $(BUILD)/route.odb FORCE
	@python3 scripts/content_stamp.py $@ $< $(FUNC_SDC) $(FLOW_LIBRARY) flow/trim.tcl flow/insertion_trim.tcl scripts/clock_trees.tcl \
	    $(LAYOUT_HOOKS) --setting 'layout=$(value run_layout)'

$(BUILD)/trim_swaps.tsv: $(BUILD)/trim.stamp
	$(call run_layout,flow/trim.tcl) > $(BUILD)/trim.log 2>&1 || (tail -30 $(BUILD)/trim.log; false)

# ECO ON THE ROUTED DATABASE
eco: $(BUILD)/final.def

$(BUILD)/eco.stamp: $(BUILD)/route.odb $(BUILD)/trim_swaps.tsv FORCE
	@python3 scripts/content_stamp.py $@ $< $(BUILD)/trim_swaps.tsv $(FUNC_SDC) $(SHIFT_SDC_FILE) $(FLOW_LIBRARY) flow/eco.tcl \
	    $(LAYOUT_HOOKS) --setting 'layout=$(value run_layout)'

$(BUILD)/final.def: $(BUILD)/eco.stamp
	$(call run_layout,flow/eco.tcl) > $(BUILD)/eco.log 2>&1 || (tail -30 $(BUILD)/eco.log; false)

$(BUILD)/final.v: $(BUILD)/final.def

# GDS
# The kit's cell layouts are merged into the routed DEF; the SRAM macros have no layout and stay
# black boxes, with their LEF pins.
PLATFORM := $(FLOW_HOME)/platforms/asap7
gds: $(BUILD)/final.gds

define merge_gds
python3 flow/merge_gds.py --def $(1) --tech $(PLATFORM)/KLayout/asap7.lyt \
    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),--lef $(PLATFORM)/lef/$(macro).lef) \
    $(foreach vt,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    --allow-empty 'fake(ram|regfile).*' --out $(2) > $(dir $(2))gds.log 2>&1 || (tail -20 $(dir $(2))gds.log; false)
endef

$(BUILD)/final.gds: $(BUILD)/final.def flow/merge_gds.py
	$(call merge_gds,$<,$@)

# ROUTED LAYOUT AS INPUT
# With KEEP_LAYOUT=1 the routed layout in BUILD is taken as it stands: the views, their check and the
# measurements then depend on no stage, so that none is remade. Command-line variables reach every
# recursive make, where make's -o does not.
ifeq ($(KEEP_LAYOUT),1)
ROUTED :=
ROUTED_GDS :=
else
ROUTED := $(BUILD)/final.def
ROUTED_GDS := $(BUILD)/final.gds
endif

# HAND-OFF VIEWS
# Liberty and SPEF at SS, TT and FF, each corner in a session of its own, the abstract LEF, the netlist,
# the GDS and stand-alone constraints of both modes at each corner, in VIEWS_OUT. VIEWS_WORK keeps the
# sessions' logs and the block's own port timing, which the views check compares with the model.
VIEWS_OUT ?= $(BUILD)/views
VIEWS_WORK ?= $(VIEWS_OUT)-work
VIEW_CORNERS := SS TT FF
views: $(VIEWS_OUT)/$(BLOCK).lef

$(VIEWS_OUT)/$(BLOCK).lef: $(ROUTED) $(ROUTED_GDS) flow/views.tcl scripts/port_timing.tcl $(FUNC_SDC) $(SHIFT_SDC_FILE)
	mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	for corner in $(VIEW_CORNERS); do for mode in func shift; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) $(call run_layout,flow/views.tcl) \
	        > $(VIEWS_WORK)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(BUILD)/final.gds $(VIEWS_OUT)/$(BLOCK).gds

# Every view read back as the top reads it: the model in a scratch top with a register on each side
# of an east port pair, and the model's port timing against the block's own on the routed database,
# at each corner. The check must also fail on a model with one arc moved.
VIEWS_CHECK := $(VIEWS_OUT)-check
VIEWS_TOLERANCE := 10

views-check: $(VIEWS_OUT)/$(BLOCK).lef
	rm -f $(VIEWS_CHECK)/views_check.rpt
	python3 scripts/views_check.py --views $(VIEWS_OUT) --work $(VIEWS_WORK) --layout $(BUILD)/final.odb --block $(BLOCK) \
	    --out $(VIEWS_CHECK) --tolerance $(VIEWS_TOLERANCE) --report $(VIEWS_CHECK)/views_check.rpt

views-check-fails: $(VIEWS_OUT)/$(BLOCK).lef
	mkdir -p $(VIEWS_CHECK)-bad
	python3 tests/cases/views_bad_lib.py $(VIEWS_OUT)/$(BLOCK)_SS.lib $(VIEWS_CHECK)-bad/$(BLOCK)_SS.lib
	! python3 scripts/views_check.py --views $(VIEWS_OUT) --work $(VIEWS_WORK) --layout $(BUILD)/final.odb --block $(BLOCK) \
	    --out $(VIEWS_CHECK)-bad --tolerance $(VIEWS_TOLERANCE) --corners SS --model SS=$(VIEWS_CHECK)-bad/$(BLOCK)_SS.lib \
	    > $(VIEWS_CHECK)-bad/views_check.log 2>&1
	grep -q "FAIL SS out_valid setup" $(VIEWS_CHECK)-bad/views_check.log

# HAND-OFF FROM THE LAYOUT AS IT STANDS
# Views, their check and the reports from the routed layout in BUILD, into HANDOFF and runs/, without
# remaking any stage of the layout.
HANDOFF ?= build/handoff

handoff:
	status=0; \
	$(MAKE) views KEEP_LAYOUT=1 VIEWS_OUT=$(HANDOFF)/views || status=1; \
	$(MAKE) views-check-fails KEEP_LAYOUT=1 VIEWS_OUT=$(HANDOFF)/views || status=1; \
	$(MAKE) reports KEEP_LAYOUT=1 VIEWS_OUT=$(HANDOFF)/views MEASURE=$(HANDOFF)/measure || status=1; \
	exit $$status

# MEASUREMENTS OF THE ROUTED BLOCK
# The specification's targets that the sign-off command does not measure, each from the final DEF;
# clock trees and Gray buses in a fresh session with extracted parasitics. The clock trees are judged
# at SS and also measured at TT and FF; both write their reports into MEASURE. Every part runs, and
# the target fails if any part failed.
MEASURE ?= $(BUILD)/measure

measure:
	status=0; \
	for part in utilization slvt clock-trees gray-buses; do $(MAKE) $$part || status=1; done; \
	exit $$status

utilization: $(ROUTED)
	python3 scripts/utilization.py --start $(BUILD)/floorplan.def --routed $(BUILD)/final.def

slvt: $(ROUTED)
	python3 scripts/slvt_share.py --def $(BUILD)/final.def

clock-trees: $(ROUTED)
	rm -f $(MEASURE)/insertion_delay.rpt
	python3 scripts/clock_trees.py --def $(BUILD)/final.def --sdc $(FUNC_SDC) --out $(MEASURE) --corners SS TT FF \
	    --report $(MEASURE)/insertion_delay.rpt

# scan_clk's arrivals in shift mode by root mux at SS, TT and FF, and the trace of every clock gate's test
# enable to scan_en, for the integration notes; not judged.
scan-clock: $(ROUTED)
	rm -f $(MEASURE)/scan_clock.rpt
	python3 scripts/scan_clock.py --def $(BUILD)/final.def --sdc $(SHIFT_SDC_FILE) --out $(MEASURE) \
	    --report $(MEASURE)/scan_clock.rpt

# Hand-written tables that the report must refuse: a sink that scan_clk does not reach, a root that
# does not exist, a lane root with no sink, and a clock gate whose test enable is scan_en inverted.
scan-clock-fails:
	mkdir -p $(MEASURE)
	for case in unreached garbled no_lane enable_inverted; do \
	    ! python3 scripts/scan_clock.py --table tests/cases/scan_clock_bad/$$case.tsv --out $(MEASURE) \
	        > $(MEASURE)/scan_clock_$$case.log 2>&1 || exit 1; \
	    tail -1 $(MEASURE)/scan_clock_$$case.log; \
	done
	grep -q "scan_clk does not reach g_lane\[2\]" $(MEASURE)/scan_clock_unreached.log
	grep -q "line 6 does not parse" $(MEASURE)/scan_clock_garbled.log
	grep -q "lane_rclk3: no sink found" $(MEASURE)/scan_clock_no_lane.log
	grep -q "clock gate clockgate_11: test enable reaches scan_en with 1 inverters" $(MEASURE)/scan_clock_enable_inverted.log
	! grep -q "clockgate_10:" $(MEASURE)/scan_clock_enable_inverted.log

gray-buses: $(ROUTED)
	rm -f $(MEASURE)/gray_buses.rpt
	python3 scripts/gray_buses.py --def $(BUILD)/final.def --sdc $(FUNC_SDC) --out $(MEASURE) --report $(MEASURE)/gray_buses.rpt

# The insertion-delay, Gray-bus and views-check reports of the layout in BUILD, made afresh and copied
# into runs/, failed or not. Each names its script, its inputs and the commit at its top.
reports:
	status=0; \
	$(MAKE) clock-trees || status=1; \
	$(MAKE) gray-buses || status=1; \
	$(MAKE) views-check || status=1; \
	cp $(MEASURE)/insertion_delay.rpt $(MEASURE)/gray_buses.rpt $(VIEWS_CHECK)/views_check.rpt runs/ || status=1; \
	exit $$status

# Each measurement must fail on its bad case, and on a layout that is missing. The clock trees must also
# fail on the routed DEF with the last head hold's clock pin taken off its net.
MEASURE_UNCLOCKED := $(MEASURE)/unclocked_macro

measure-fails: $(ROUTED)
	mkdir -p $(MEASURE)
	! python3 scripts/utilization.py --start tests/cases/utilization_bad/start.def \
	    --routed tests/cases/utilization_bad/routed.def > $(MEASURE)/fails.log 2>&1
	grep -q "FAIL starting utilization" $(MEASURE)/fails.log
	! python3 scripts/slvt_share.py --def tests/cases/slvt_bad.def > $(MEASURE)/fails.log 2>&1
	grep -q "FAIL SLVT share" $(MEASURE)/fails.log
	! python3 scripts/clock_trees.py --table tests/cases/clock_trees_bad.tsv > $(MEASURE)/fails.log 2>&1
	grep -q "FAIL core_clk macro sinks" $(MEASURE)/fails.log
	grep -q "FAIL core_clk port sinks margin 11.0 ps" $(MEASURE)/fails.log
	grep -q "FAIL lane_rclk3 skew" $(MEASURE)/fails.log
	! python3 scripts/gray_buses.py --table tests/cases/gray_buses_bad.tsv > $(MEASURE)/fails.log 2>&1
	grep -q "bit 3: path delay 640.0 ps" $(MEASURE)/fails.log
	grep -q "bit-to-bit skew 340.0 ps" $(MEASURE)/fails.log
	! python3 scripts/clock_trees.py --def tests/cases/missing.def --out $(MEASURE)/missing > $(MEASURE)/fails.log 2>&1
	grep -q "missing input" $(MEASURE)/fails.log
	! python3 scripts/gray_buses.py --def tests/cases/missing.def --out $(MEASURE)/missing > $(MEASURE)/fails.log 2>&1
	grep -q "missing input" $(MEASURE)/fails.log
	rm -rf $(MEASURE_UNCLOCKED)
	mkdir -p $(MEASURE_UNCLOCKED)
	python3 tests/cases/clock_trees_unclocked_macro.py $(BUILD)/final.def $(MEASURE_UNCLOCKED)/final.def
	! python3 scripts/clock_trees.py --def $(MEASURE_UNCLOCKED)/final.def --sdc $(FUNC_SDC) --out $(MEASURE_UNCLOCKED) \
	    > $(MEASURE)/fails.log 2>&1
	grep "has no rising clock arrival" $(MEASURE_UNCLOCKED)/clock_trees_SS.log
	rm $(MEASURE_UNCLOCKED)/final.def

# SIGN-OFF
# Release 3.0 from a clean checkout: both blocks are synthesized and laid out to GDS side by side, each
# on CPUs of its own, and then signed off one after the other, since the sign-off command needs up to
# 36 GB. Every part runs, and the target fails if any part failed.
RELEASE_BLOCKS := ulrx ulrx10
LAYOUT_CPUS_ulrx := 8-14
LAYOUT_CPUS_ulrx10 := 0-7

signoff:
	status=0; \
	$(call signoff_step,layouts of $(RELEASE_BLOCKS)) $(MAKE) -j 2 $(addprefix layout-,$(RELEASE_BLOCKS)) || status=1; \
	for block in $(RELEASE_BLOCKS); do \
	    $(call signoff_step,$$block) $(MAKE) signoff-block BLOCK=$$block || status=1; \
	done; \
	$(call signoff_step,release end with status $$status) exit $$status

layout-ulrx layout-ulrx10:
	mkdir -p build
	$(MAKE) gds BLOCK=$(@:layout-%=%) LAYOUT_CPUS=$(LAYOUT_CPUS_$(@:layout-%=%)) > build/$@.log 2>&1 || { tail -30 build/$@.log; exit 1; }

# Release 2.1's layout of ulrx, rebuilt and compared by SHA-256 with its release run. It reproduces
# 2.1 at commits up to the RTL of release 3.0, and is no part of the sign-off or of CI.
release-2-1-check:
	$(MAKE) eco BLOCK=ulrx
	sha256sum -c runs/release_2_1.sha256

# One block's sign-off: the layout to GDS, the sign-off command at the release bars, and the own checks
# on the routed layout: measurements, scan shift through the final netlist, the X check of the RTL and of
# the final netlist, every bench run with the deskew probe, the second bench's runs on the final netlist, the
# design bench's runs on both netlists, the clock-gate assertion on a bad enable, the workload's activity and the power by group and unit, the
# hold buffers by mode, and the hand-off views with their read-back. The own checks, and the sign-off
# command's DRC with three more seeds (each in a folder of its own, two jobs each, on the cores that
# the command leaves idle), run beside the sign-off command. The power breakdown reads its output and
# follows it. Each part's output goes to a log of its own in BUILD. Every part runs, and the target
# fails if any part failed.
SIGNOFF_FLAGS ?= --release
signoff_step = echo "signoff: $(1) from $$(date -u +%T)";
OWN_CHECKS := measure measure-fails scan-clock scan-clock-fails scan-shift scan-shift-fails xcheck xcheck-netlist xcheck-netlist-fails deskew deskew-fails ready-late power-up power-up-fails \
    extra-netlist extra-netlist-fails design-netlist design-netlist-fails gate-assertions-fails activity activity-fails power-breakdown \
    power-breakdown-fails hold-buffers hold-buffers-final hold-buffers-fails views views-check views-check-fails
SIGNOFF_OUT := build/signoff/$(BLOCK)
AFTER_SIGNOFF := power-breakdown power-breakdown-fails

signoff-block:
	for stage in synth floorplan place cts route trim eco gds; do \
	    $(call signoff_step,$$stage) $(MAKE) $$stage || exit 1; \
	done
	status=0; \
	rm -f $(BUILD)/signoff.status $(BUILD)/drc_seeds.status; \
	$(call signoff_step,sign-off command) (signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff.log 2>&1; echo $$? > $(BUILD)/signoff.status) & \
	$(call signoff_step,drc-seeds) ($(MAKE) drc-seeds DRC_SEED_JOBS=2 > $(BUILD)/own_drc-seeds.log 2>&1; \
	    echo $$? > $(BUILD)/drc_seeds.status) & \
	for part in $(filter-out $(AFTER_SIGNOFF),$(OWN_CHECKS)); do \
	    $(call signoff_step,$$part) $(MAKE) $$part KEEP_LAYOUT=1 SCAN_NETLIST=$(BUILD)/final.v > $(BUILD)/own_$$part.log 2>&1 \
	        || { status=1; tail -20 $(BUILD)/own_$$part.log; }; \
	done; \
	wait; \
	cat $(BUILD)/signoff.log; \
	test "$$(cat $(BUILD)/signoff.status)" = 0 || status=1; \
	$(call signoff_step,drc-seeds ended) tail -20 $(BUILD)/own_drc-seeds.log; \
	test "$$(cat $(BUILD)/drc_seeds.status)" = 0 || status=1; \
	for part in $(AFTER_SIGNOFF); do \
	    $(call signoff_step,$$part) $(MAKE) $$part KEEP_LAYOUT=1 POWER_SIGNOFF=$(SIGNOFF_OUT) > $(BUILD)/own_$$part.log 2>&1 \
	        || { status=1; tail -20 $(BUILD)/own_$$part.log; }; \
	done; \
	$(call signoff_step,end with status $$status) exit $$status

# The sign-off command's DRC judges a sample of the die's windows, drawn by its seed. The seeds run side
# by side, five jobs each, so that the three take about the time of one.
DRC_SEEDS := 2 3 4
DRC_SEED_JOBS ?= 5

drc-seeds:
	rm -f $(addprefix $(BUILD)/drc_seed_,$(addsuffix .status,$(DRC_SEEDS)))
	for seed in $(DRC_SEEDS); do \
	    (signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_SEED_JOBS) --out $(SIGNOFF_OUT)-drc-$$seed \
	        > $(BUILD)/drc_seed_$$seed.log 2>&1; echo $$? > $(BUILD)/drc_seed_$$seed.status) & \
	done; \
	wait; \
	status=0; \
	for seed in $(DRC_SEEDS); do \
	    tail -3 $(BUILD)/drc_seed_$$seed.log; \
	    test "$$(cat $(BUILD)/drc_seed_$$seed.status)" = 0 || status=1; \
	done; \
	exit $$status

# Timing alone between layouts
signoff-timing: $(BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks -j 8 --out $(BUILD)/so-timing

# EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
equivalence: $(BUILD)/equivalence.pass

$(BUILD)/equivalence.pass: $(BUILD)/placed.def
	$(call run_equivalence,$(realpath $(BUILD))/equivalence,$(realpath $(BUILD))/placed.v,$(DESIGN_FILES),$(BUILD)/synth/hints)
	touch $@

# The placed netlist with one bank's clock gate held open must fail: the bank then loads in cycles
# where the RTL holds it. The job must end on a difference, not on a time-out or an undecided point.
EQUIVALENCE_BAD = $(realpath $(BUILD))/equivalence_bad

.PHONY: equivalence-fails equivalence-job
equivalence-fails: $(BUILD)/placed.def
	rm -rf $(BUILD)/equivalence_bad_netlist
	mkdir -p $(BUILD)/equivalence_bad_netlist
	python3 tests/cases/equivalence_bad.py $(BUILD)/placed.v $(BUILD)/equivalence_bad_netlist/open_gate.v
	! $(MAKE) equivalence-job EQUIVALENCE_JOB=$(EQUIVALENCE_BAD) \
	    EQUIVALENCE_NETLIST=$(realpath $(BUILD))/equivalence_bad_netlist/open_gate.v > $(BUILD)/equivalence_bad_netlist/job.log 2>&1
	grep '"verdict": *"NOT-EQUIVALENT"' $(EQUIVALENCE_BAD)/report.json

equivalence-job:
	$(call run_equivalence,$(EQUIVALENCE_JOB),$(EQUIVALENCE_NETLIST),$(DESIGN_FILES),$(BUILD)/synth/hints)

# EARLY SIGN-OFF AND FLOORPLAN CHECK
early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

check: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings flow/settings.tcl $(BLOCK_SETTINGS) --block $(BLOCK)

check-fails:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --settings tests/cases/floorplan_bad/settings.tcl > $(BUILD)/check_fails.log 2>&1
	grep -q "orientation S is not" $(BUILD)/check_fails.log
	grep -q "bus out_data: bit 0 at 50.000 um is not south of bit 1" $(BUILD)/check_fails.log
	grep -q "bus reg_wdata: not contiguous, reg_ack between its bits" $(BUILD)/check_fails.log
	grep -q "clock pin scan_clk: scan_en is 0.096 um away, under the 0.192 um keep-out" $(BUILD)/check_fails.log
	grep -q "pin sequence south: scan_in at 50.000-50.000 um is not east of scan_clk" $(BUILD)/check_fails.log
ifeq ($(BLOCK),ulrx10)
	$(MAKE) check-fails-head-groups
endif

# The placed design with the head holds of streams 7 (lane 1) and 8 (lane 2) swapped must fail on
# both groups, and on nothing else.
.PHONY: check-fails-head-groups
check-fails-head-groups: $(BUILD)/placed.def
	python3 tests/cases/floorplan_head_group_bad.py $(BUILD)/placed.def $(BUILD)/head_group_bad.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/head_group_bad.def --settings flow/settings.tcl $(BLOCK_SETTINGS) \
	    --block $(BLOCK) > $(BUILD)/check_fails_head_groups.log 2>&1
	grep -q "head hold g_stream\[7\].u_head_hold.u_head_store.u_macro: in lane 2's group, not lane 1's" $(BUILD)/check_fails_head_groups.log
	grep -q "head hold g_stream\[8\].u_head_hold.u_head_store.u_macro: in lane 1's group, not lane 2's" $(BUILD)/check_fails_head_groups.log
	grep -q "check_floorplan: 2 failures" $(BUILD)/check_fails_head_groups.log

# PICTURE
# A small picture of the routed block for the README; runs/layout.png is written by this target.
# Cells are drawn only at a fine resolution, so the picture is made large and then scaled down.
# ulrx's picture is runs/layout.png, another block's runs/BLOCK_layout.png.
PICTURE_OUT := $(if $(filter ulrx,$(BLOCK)),runs/layout.png,runs/$(BLOCK)_layout.png)

picture: $(ROUTED)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(realpath $(BUILD))/layout.png \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -10 $(BUILD)/picture.log; false)
	convert $(BUILD)/layout.png -resize 640x -colors 32 $(PICTURE_OUT)

clean:
	rm -rf $(BUILD)
