# HOLD BUFFERS BY ENDPOINT
# The hold buffers of a layout database as it stands, counted by the class of endpoint that needs
# them and by mode, with the scan links inside and between clock leaves. No stage is made for it.
HOLD_LAYOUT ?= $(BUILD)/cts.odb
HOLD_OUT ?= $(BUILD)/hold_buffers/$(basename $(notdir $(HOLD_LAYOUT)))

.PHONY: hold-buffers hold-buffers-final hold-buffers-fails

hold-buffers:
	rm -f $(HOLD_OUT)/hold_buffers.rpt
	python3 scripts/hold_buffers.py --layout $(HOLD_LAYOUT) --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC_FILE) --out $(HOLD_OUT) \
	    --report $(HOLD_OUT)/hold_buffers.rpt

hold-buffers-final:
	$(MAKE) hold-buffers HOLD_LAYOUT=$(BUILD)/final.odb

# The count must fail on a database that is missing, on a DEF given in place of a database, where the
# session fails, and on the placed database, which has no hold buffers.
HOLD_BAD := $(BUILD)/hold_buffers/bad
HOLD_PLACED ?= $(BUILD)/place.odb

hold-buffers-fails:
	rm -rf $(HOLD_BAD)
	mkdir -p $(HOLD_BAD)
	! python3 scripts/hold_buffers.py --layout tests/cases/missing.odb --out $(HOLD_BAD)/missing > $(HOLD_BAD)/missing.log 2>&1
	grep -q "missing input tests/cases/missing.odb" $(HOLD_BAD)/missing.log
	! python3 scripts/hold_buffers.py --layout tests/cases/slvt_bad.def --out $(HOLD_BAD)/def > $(HOLD_BAD)/def.log 2>&1
	grep -q "the layout session failed" $(HOLD_BAD)/def.log
	! python3 scripts/hold_buffers.py --layout $(HOLD_PLACED) --out $(HOLD_BAD)/placed > $(HOLD_BAD)/placed.log 2>&1
	grep -q "the layout session failed" $(HOLD_BAD)/placed.log
	grep -q "no hold buffers" $(HOLD_BAD)/placed/hold_buffers.log
