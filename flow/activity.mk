# ACTIVITY
# The workload run on a flat netlist of the RTL, with a probe bound in that records every load enable
# and macro access pin. The netlist keeps the names of the enables, which synthesis would not.
ACTIVITY_BUILD ?= build/activity
ACTIVITY_CPUS ?= 0-3
ACTIVITY_MODELS = $(RTL_CELL_MODELS) $(MACRO_MODELS)

.PHONY: activity activity-fails power-breakdown power-breakdown-fails

activity:
	ACTIVITY_COMMAND='$(call simulate_rtl,ulrx_tb,{list},1,$(BENCH_DEFINES))' taskset -c $(ACTIVITY_CPUS) \
	    python3 scripts/activity.py run --design $(DESIGN_JSON) --models $(ACTIVITY_MODELS) --out $(ACTIVITY_BUILD)

# A VCD without one enable's declaration, one in which no clock rises and one in which a clock gate
# passes no edge while its enable is high must all fail.
ACTIVITY_BAD = $(ACTIVITY_BUILD)/bad

define count_bad_activity
! python3 scripts/activity.py count --banks $(ACTIVITY_BUILD)/banks.json --vcd $(ACTIVITY_BAD)/$(1).vcd \
    --report $(ACTIVITY_BAD)/$(1).rpt > $(ACTIVITY_BAD)/$(1).log 2>&1
cat $(ACTIVITY_BAD)/$(1).log
grep -q "$(2)" $(ACTIVITY_BAD)/$(1).log
endef

activity-fails:
	test -f $(ACTIVITY_BUILD)/workload.vcd || $(MAKE) activity
	rm -rf $(ACTIVITY_BAD)
	python3 tests/cases/activity_bad_vcd.py $(ACTIVITY_BUILD)/workload.vcd $(ACTIVITY_BAD)
	$(call count_bad_activity,missing_net,of the probe.s signals not in)
	$(call count_bad_activity,no_edges,no rising edge of core_clk)
	$(call count_bad_activity,gate_held,passed 0 edges of core_clk but was open at)

# POWER BREAKDOWN
# POWER_SIGNOFF names the sign-off command's output folder of a power check, with the layout's netlist in
# it. With the workload's activity, the savings of macro and bank clock gates are estimated too.
# The macros' fixed power comes from the limits that the sign-off configuration includes.
POWER_BUILD ?= build/power
POWER_ACTIVITY ?= $(ACTIVITY_BUILD)/activity.json
POWER_LIMITS := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["include"])')

define power_breakdown
python3 scripts/power_breakdown.py $(1) --netlist $(POWER_SIGNOFF)/layout/final.v $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY)) \
    --top $(BLOCK) --limits $(POWER_LIMITS) --report $(2)
endef

power-breakdown:
	test -n "$(POWER_SIGNOFF)" || { echo "power-breakdown: POWER_SIGNOFF, the sign-off output folder, is not set"; exit 1; }
	$(call power_breakdown,$(POWER_SIGNOFF),$(POWER_BUILD)/breakdown.rpt)

# An instance table cut in a row and a folder without one must both fail.
POWER_BAD = $(POWER_BUILD)/bad

power-breakdown-fails:
	test -n "$(POWER_SIGNOFF)" || { echo "power-breakdown-fails: POWER_SIGNOFF, the sign-off output folder, is not set"; exit 1; }
	rm -rf $(POWER_BAD)
	python3 tests/cases/power_bad.py $(POWER_SIGNOFF) $(POWER_BAD)
	! $(call power_breakdown,$(POWER_BAD)/cut_row,$(POWER_BAD)/cut_row.rpt) > $(POWER_BAD)/cut_row.log 2>&1
	cat $(POWER_BAD)/cut_row.log
	grep -q "line 1001 does not parse" $(POWER_BAD)/cut_row.log
	! $(call power_breakdown,$(POWER_BAD)/no_instances,$(POWER_BAD)/no_instances.rpt) > $(POWER_BAD)/no_instances.log 2>&1
	cat $(POWER_BAD)/no_instances.log
	grep -q "instances.tsv does not exist" $(POWER_BAD)/no_instances.log
