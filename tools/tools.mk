# SYNTHESIS
# gatesyn runs tools/synth.tcl with the output folder, the functional SDC and the RTL files.
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3)

# PLACE AND ROUTE
# laypnr reads the flow's OpenROAD scripts through tools/layout_stage.tcl, which picks its end checks;
# --no-guess stops a run at a constraint that matches nothing or at anything else that it would drop
# or guess.
# Runs are pinned to LAYOUT_CPUS, since the flow's thread count is fixed and runs repeat exactly at it.
PNR := laypnr
LAYOUT_HOOKS := tools/layout_stage.tcl
LAYOUT_CPUS ?= 0-7
run_layout = LAYOUT_STAGE_SCRIPT=$(1) taskset -c $(LAYOUT_CPUS) $(PNR) --no-guess -exit tools/layout_stage.tcl

# The project's measurements on the routed DEF run their Tcl in a session of the same tool.
export LAYOUT_SESSION := taskset -c $(LAYOUT_CPUS) $(PNR) -exit

# EQUIVALENCE
# The reference and the netlist are compared at the top of the block that BLOCK names.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder below. The scan outputs are taken off both sides,
# and scan_en and scan_mode are held at 0, since scan is added in layout. Every domain's reset is
# named, since flops have no reset pin and power up anywhere; the synthesis hints (stages and clock gates) guide
# the search.
EQCHECK := eqcheck
EQCHECK_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*) \
    $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQCHECK_CLOCKS := core_clk, lane_rclk0, lane_rclk1, lane_rclk2, lane_rclk3, scan_clk

define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH) ref --top $(BLOCK) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1
cp -r $(4) $(1)/in/hints
perl -0pe 's/,\s*scan_out\)/)/; s/\boutput \[15:0\] scan_out;/wire [15:0] scan_out;/' $(2) > $(1)/in/candidate.v
printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/candidate.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: $(BLOCK)" \
    "verilog_design2_top: $(BLOCK)" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIBS)))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(EQCHECK_CLOCKS)]" \
    "control_rule: off" \
    "reset: {core_rst_n: 0, lane_rst_n0: 0, lane_rst_n1: 0, lane_rst_n2: 0, lane_rst_n3: 0}" \
    "reset_cycles: 8" \
    "hints: ['in/hints']" \
    "constants: {scan_en: 0, scan_mode: 0}" \
    "threads: 8" \
    "budget_wall_s: 1800" \
    "report_json: report.json" \
    > $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; false)
endef
empty :=
space := $(empty) $(empty)
comma := ,
