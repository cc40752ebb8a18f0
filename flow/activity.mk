# ACTIVITY
# The workload run on a flat netlist of the RTL, with a probe bound in that records every load enable
# and macro access pin. The netlist keeps the names of the enables, which synthesis would not.
ACTIVITY_BUILD ?= build/activity
ACTIVITY_CPUS ?= 0-3
ACTIVITY_MODELS = $(CLOCK_MUX_MODELS) $(MACRO_MODELS)

.PHONY: activity activity-fails power-breakdown power-breakdown-fails

activity:
	ACTIVITY_COMMAND='$(call simulate_rtl,ulrx_tb,{list},1)' taskset -c $(ACTIVITY_CPUS) \
	    python3 scripts/activity.py run --design $(DESIGN_JSON) --models $(ACTIVITY_MODELS) --out $(ACTIVITY_BUILD)

# A VCD without one enable's declaration and one in which no clock rises must both fail.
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
