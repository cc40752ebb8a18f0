VERIF_BUILD ?= build/verif
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_CELL_MODELS := $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS := $(RTL_CELL_MODELS) $(KIT_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v \
    $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
TB_ROOT ?= tb
SIGNOFF_CONFIG ?= signoff/ulrx.toml
MACRO_MODELS = $(addprefix $(TB_ROOT)/models/,$(addsuffix .v,$(MACROS)))

# BENCH DEFINES
# The design's bench and the second bench are built with the defines that the design description and
# the sign-off configuration give them (for ulrx10, its stream count and top).
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", [])))')
EXTRA_DEFINES := $(shell python3 -c 'import tomllib; \
    benches = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("extra_bench", []); \
    print(" ".join(define for bench in benches for define in bench.get("defines", [])))')

# NETLIST DELAYS
# Every netlist run gives the cells named in flow/netlist_delays.toml that delay at their outputs, so
# that flops switch after the gated clocks have risen (DR19). The sign-off command's gate simulation
# runs without it (ULRX verification plan, section Gate simulation). NETLIST_DELAYS=0 leaves it out.
NETLIST_DELAYS ?= 1
NETLIST_DELAYS_TABLE := flow/netlist_delays.toml
netlist_delays = $(if $(filter 0,$(NETLIST_DELAYS)),,--delays $(NETLIST_DELAYS_TABLE))

.PHONY: ready-late power-up power-up-fails design-netlist design-netlist-fails xcheck xcheck-fails xcheck-netlist xcheck-netlist-fails scan-shift scan-shift-fails deskew deskew-fails \
    gate-assertions-fails short-symbol-fails stop-start-fails extra-netlist extra-netlist-fails netlist-race netlist-race-undelayed netlist-race-delayed

# FOUR-STATE RESET CHECK
XCHECK_SEEDS := 1 2 3

define run_xcheck
XCHECK_COMMAND='$(call simulate_rtl,xcheck_tb,$(2)/files.f,{seed})' \
    python3 scripts/xcheck.py --design $(DESIGN_JSON) --source-root $(1) --bench tests/xcheck_tb.sv --models $(RTL_CELL_MODELS) $(MACRO_MODELS) \
    $(addprefix --define ,$(XCHECK_DEFINES)) --list $(2)/files.f --seeds $(XCHECK_SEEDS)
endef

xcheck:
	$(call run_xcheck,.,$(VERIF_BUILD)/xcheck)

# The bad case is a copy of the RTL with the reset of the output skid register removed, which
# must leave out_valid unknown.
xcheck-fails:
	rm -rf $(VERIF_BUILD)/xcheck_bad
	mkdir -p $(VERIF_BUILD)/xcheck_bad
	cp -r rtl $(VERIF_BUILD)/xcheck_bad/
	patch -s -d $(VERIF_BUILD)/xcheck_bad -p1 < tests/cases/xcheck_bad.patch
	! $(call run_xcheck,$(VERIF_BUILD)/xcheck_bad,$(VERIF_BUILD)/xcheck_bad) > $(VERIF_BUILD)/xcheck_bad/xcheck.log 2>&1
	cat $(VERIF_BUILD)/xcheck_bad/xcheck.log
	grep -q "out_valid unknown" $(VERIF_BUILD)/xcheck_bad/xcheck.log

# FOUR-STATE RESET CHECK OF THE NETLIST
# The routed netlist with the scan shift's cell models, in functional mode, with the RTL's seeds.
XCHECK_NETLIST ?= $(BUILD)/final.v

define run_xcheck_netlist
XCHECK_COMMAND='$(call simulate_netlist,xcheck_tb,$(2)/files.f,{seed})' \
    python3 scripts/xcheck.py --netlist $(1) --bench tests/xcheck_tb.sv --models $(CELL_MODELS) $(MACRO_MODELS) \
    --rename '$(SCAN_RENAME)' $(netlist_delays) --define STITCHED_SCAN $(addprefix --define ,$(XCHECK_DEFINES)) --list $(2)/files.f --seeds $(XCHECK_SEEDS) --timeout 300
endef

xcheck-netlist:
	$(call run_xcheck_netlist,$(XCHECK_NETLIST),$(VERIF_BUILD)/xcheck_netlist)

# The bad netlist has the reset inputs of the gate in front of the out_valid register left open,
# which must leave out_valid unknown.
XCHECK_NETLIST_BAD := $(VERIF_BUILD)/xcheck_netlist_bad

xcheck-netlist-fails:
	rm -rf $(XCHECK_NETLIST_BAD)
	python3 tests/cases/xcheck_netlist_bad.py $(XCHECK_NETLIST) $(XCHECK_NETLIST_BAD)/no_reset.v
	! $(call run_xcheck_netlist,$(XCHECK_NETLIST_BAD)/no_reset.v,$(XCHECK_NETLIST_BAD)) > $(XCHECK_NETLIST_BAD)/xcheck.log 2>&1
	cat $(XCHECK_NETLIST_BAD)/xcheck.log
	grep -q "out_valid unknown" $(XCHECK_NETLIST_BAD)/xcheck.log

# SCAN SHIFT
# Every cell simulates as its RVT model, the only threshold voltage that the kit models.
SCAN_NETLIST ?= $(BUILD)/placed.v
SCAN_RENAME := _ASAP7_75t_(L|SL)$$=_ASAP7_75t_R

define run_scan_shift
SCAN_SHIFT_COMMAND='$(call simulate_netlist,scan_shift_tb,$(2)/files.f)' \
    python3 scripts/scan_shift.py $(1) --out $(2) --bench tests/scan_shift_tb.sv --models $(CELL_MODELS) $(MACRO_MODELS) \
    --rename '$(SCAN_RENAME)' $(netlist_delays) --list $(2)/files.f
endef

scan-shift:
	$(call run_scan_shift,$(SCAN_NETLIST),$(VERIF_BUILD)/scan_shift)

# Two bad netlists from the good one: chain 2 cut at a scan input, which the trace must find, and
# lane 0's root mux without scan_clk, which only the simulation can find.
SCAN_BAD := $(VERIF_BUILD)/scan_shift_bad

scan-shift-fails:
	rm -rf $(SCAN_BAD)
	python3 tests/cases/scan_shift_bad.py $(SCAN_NETLIST) $(SCAN_BAD)
	! $(call run_scan_shift,$(SCAN_BAD)/cut_chain.v,$(SCAN_BAD)/cut_chain) > $(SCAN_BAD)/cut_chain.log 2>&1
	cat $(SCAN_BAD)/cut_chain.log
	grep -q "^chain  2 .* FAIL" $(SCAN_BAD)/cut_chain.log
	! $(call run_scan_shift,$(SCAN_BAD)/no_scan_clock.v,$(SCAN_BAD)/no_scan_clock) > $(SCAN_BAD)/no_scan_clock.log 2>&1
	cat $(SCAN_BAD)/no_scan_clock.log
	grep -q "^CHAIN  0 length .* FAIL" $(SCAN_BAD)/no_scan_clock.log

# DESKEW RELEASE AT EVERY MARKER
# The testbench with the deskew probe bound in, every run of both benches, built once with the design's
# bench defines, which the second bench must share. The probe reaches inside the design, so it stays out
# of the benches that the sign-off command runs.
DESKEW_BUILD := $(VERIF_BUILD)/deskew
DESKEW_RUNS = $(shell python3 -c 'import json, tomllib; \
    runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
    runs += [arg for bench in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("extra_bench", []) for arg in bench["plusargs"]]; \
    print(" ".join(arg.replace(" ", "~") for arg in runs))')

$(DESKEW_BUILD)/files.f: FORCE
	mkdir -p $(DESKEW_BUILD)
	printf '%s\n' $(RTL_CELL_MODELS) $(MACRO_MODELS) $(DESIGN_FILES) $(TB_ROOT)/ulrx_tb.sv $(TB_ROOT)/ulrx_deskew_probe.sv > $@

# Each run must end in BENCH PASS; the simulator's exit status does not show a bench failure.
define run_deskew
$(call simulate_rtl,ulrx_tb,$(DESKEW_BUILD)/files.f,1,$(BENCH_DEFINES)) +test=$(1) +period_ns=0.941 $(2) > $(DESKEW_BUILD)/$(1)$(3).log 2>&1
endef

# A run's plusargs beyond +test come through with ~ in place of spaces. Every run goes, and the target
# fails if any failed.
deskew: $(DESKEW_BUILD)/files.f
	@test "$(BENCH_DEFINES)" = "$(EXTRA_DEFINES)" || { echo "deskew: the second bench's defines '$(EXTRA_DEFINES)' are not the design bench's '$(BENCH_DEFINES)'"; exit 1; }
	@failed=""; \
	for run in $(DESKEW_RUNS); do \
	    name=$${run%%~*}; name=$${name#+test=}; \
	    $(call run_deskew,$$name,$$(echo $$run | cut -s -d~ -f2- | tr '~' ' ')) ; \
	    if grep "^BENCH" $(DESKEW_BUILD)/$$name.log | tail -1 | grep -q "BENCH PASS" && ! grep -q "BENCH FAIL" $(DESKEW_BUILD)/$$name.log; then \
	        echo "$$name: $$(grep -h 'FIGURE deskew_release_ns' $(DESKEW_BUILD)/$$name.log)"; \
	    else \
	        echo "$$name: FAIL"; grep "BENCH FAIL" $(DESKEW_BUILD)/$$name.log; failed="$$failed $$name"; \
	    fi; \
	done; \
	test -z "$$failed" || { echo "deskew: failed runs:$$failed"; exit 1; }

# The bound moved 4 ns earlier must fail workload, and streams enabled 256 samples late must fail rejoin
# on a beat's data or, for a stream whose lane may be down, its sample, since the data repeat only every
# 2,048 samples. A failed run must not print a pass line as well.
deskew-fails: $(DESKEW_BUILD)/files.f
	$(call run_deskew,workload,+deskew_tighten_ns=4,_tight)
	grep "BENCH FAIL workload: deskew release" $(DESKEW_BUILD)/workload_tight.log
	! grep "BENCH PASS" $(DESKEW_BUILD)/workload_tight.log
	$(call run_deskew,rejoin,+enable_shift=256,_shift)
	grep -E "BENCH FAIL rejoin: stream [0-9]+ .*(: data|sample) [0-9a-f]+, expected" $(DESKEW_BUILD)/rejoin_shift.log
	! grep "BENCH PASS" $(DESKEW_BUILD)/rejoin_shift.log

# RETURN LINK AT THE OLD SHORTEST SYMBOL
# The shortsymbol stimulus at H = 2 and L = 4, the shortest setting before L had to be at least H + 32,
# must hold ret_ready low for good. The bound is raised to 30,000 cycles so that the run fails on the
# stopped link, not on a wait a few cycles over the bound of valid settings, and prints no pass line.
SHORT_SYMBOL_BUILD := $(VERIF_BUILD)/short_symbol

short-symbol-fails:
	mkdir -p $(SHORT_SYMBOL_BUILD)
	printf '%s\n' $(RTL_CELL_MODELS) $(MACRO_MODELS) $(DESIGN_FILES) $(TB_ROOT)/ulrx_tb.sv > $(SHORT_SYMBOL_BUILD)/files.f
	-$(call simulate_rtl,ulrx_tb,$(SHORT_SYMBOL_BUILD)/files.f,1,$(BENCH_DEFINES)) +test=shortsymbolold +tail_wait_bound=30000 +period_ns=0.941 \
	    > $(SHORT_SYMBOL_BUILD)/shortsymbolold.log 2>&1
	grep "BENCH FAIL shortsymbolold: ret_ready low 30001 cycles after stream [0-9]*'s tail header" $(SHORT_SYMBOL_BUILD)/shortsymbolold.log
	! grep -q "BENCH PASS" $(SHORT_SYMBOL_BUILD)/shortsymbolold.log

# STREAM STOPS WITHOUT THE HALF-PAIR DROP
# The stopstart stimulus on a copy of the RTL whose output keeps a stopped stream's half body pair, as
# before DR48's mend: the stream must stall after a restart, and the run print no pass line.
STOP_START_BUILD := $(VERIF_BUILD)/stop_start

stop-start-fails:
	rm -rf $(STOP_START_BUILD)
	mkdir -p $(STOP_START_BUILD)
	cp -r rtl $(STOP_START_BUILD)/
	patch -s -d $(STOP_START_BUILD) -p1 < tests/cases/stop_start_bad.patch
	printf '%s\n' $(RTL_CELL_MODELS) $(MACRO_MODELS) $(addprefix $(STOP_START_BUILD)/,$(DESIGN_FILES)) $(TB_ROOT)/ulrx_tb.sv \
	    > $(STOP_START_BUILD)/files.f
	-$(call simulate_rtl,ulrx_tb,$(STOP_START_BUILD)/files.f,1,$(BENCH_DEFINES)) +test=stopstart +period_ns=0.941 \
	    > $(STOP_START_BUILD)/stopstart.log 2>&1
	grep "BENCH FAIL stopstart: stream 1 sent no body beat of symbol [0-9] within 20000 cycles of restart" $(STOP_START_BUILD)/stopstart.log
	! grep -q "BENCH PASS" $(STOP_START_BUILD)/stopstart.log

# SECOND BENCH ON THE FINAL NETLIST
# The sign-off command simulates the second bench's runs ([[extra_bench]]) on the RTL only. Here they
# run on the final netlist, from the X check's seeds, with the cell models of the scan shift. All runs
# together get the netlist bench's own time limit unless EXTRA_NETLIST_TIMEOUT gives one in seconds.
EXTRA_NETLIST ?= $(BUILD)/final.v
EXTRA_NETLIST_BUILD = $(VERIF_BUILD)/extra_netlist
EXTRA_BENCH = $(shell python3 -c 'import tomllib; \
    benches = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("extra_bench", []); \
    print(" ".join(path for bench in benches for path in bench["files"]))')
EXTRA_RUNS = $(shell python3 -c 'import tomllib; \
    benches = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("extra_bench", []); \
    print(" ".join(arg.replace(" ", "~") for bench in benches for arg in bench["plusargs"]))')

# netlist, bench, runs, output folder, seeds, and optionally another simulator command and time limit
# Two runs at a time, beside the sign-off command's eight jobs. Runs that the sign-off configuration
# starts from random register values (lateclock and latelock) start the netlist's flops from values
# drawn from each seed; with another simulator command there is no such command, and such runs fail.
NETLIST_BENCH_JOBS ?= 2

define run_netlist_bench
NETLIST_BENCH_COMMAND='$(or $(6),$(call simulate_netlist,ulrx_tb,{list},{seed},$(EXTRA_DEFINES))) {args}' \
NETLIST_BENCH_RANDOM_COMMAND='$(if $(6),,$(call simulate_netlist_random,ulrx_tb,{list},{seed},$(EXTRA_DEFINES),{seed},$(BLOCK)) {args})' \
    python3 scripts/netlist_bench.py --netlist $(1) --bench $(2) --models $(CELL_MODELS) $(MACRO_MODELS) \
    --rename '$(SCAN_RENAME)' $(netlist_delays) --runs $(3) --out $(4) --seeds $(5) $(if $(7),--timeout $(7)) --jobs $(NETLIST_BENCH_JOBS)
endef

extra-netlist:
	test "$(words $(EXTRA_BENCH))" = 1 || { echo "extra-netlist: one second bench expected, found '$(EXTRA_BENCH)'"; exit 1; }
	test -n "$(EXTRA_RUNS)" || { echo "extra-netlist: the second bench has no runs"; exit 1; }
	rm -rf $(EXTRA_NETLIST_BUILD)
	$(call run_netlist_bench,$(EXTRA_NETLIST),$(EXTRA_BENCH),$(EXTRA_RUNS),$(EXTRA_NETLIST_BUILD),$(XCHECK_SEEDS),,$(EXTRA_NETLIST_TIMEOUT))

# The underflow run must fail on a copy of the final netlist whose underflow bits of the ERROR register
# are held at 0, on the ERROR read after lane 0's lost write, and print no pass line.
EXTRA_NETLIST_BAD = $(VERIF_BUILD)/extra_netlist_bad

extra-netlist-fails:
	rm -rf $(EXTRA_NETLIST_BAD)
	python3 tests/cases/extra_netlist_bad.py $(EXTRA_NETLIST) $(EXTRA_NETLIST_BAD)/underflow_held.v
	! $(call run_netlist_bench,$(EXTRA_NETLIST_BAD)/underflow_held.v,$(EXTRA_BENCH),+test=underflow~+buffer_drop_word=80018001,$(EXTRA_NETLIST_BAD),1) \
	    > $(EXTRA_NETLIST_BAD)/netlist_bench.log 2>&1
	cat $(EXTRA_NETLIST_BAD)/netlist_bench.log
	grep -q "BENCH FAIL underflow: ERROR after a write lost at lane 0's buffer" $(EXTRA_NETLIST_BAD)/netlist_bench.log
	! grep -q "BENCH PASS" $(EXTRA_NETLIST_BAD)/underflow_seed1.log
	! NETLIST_BENCH_COMMAND='true {list} {seed} {args}' NETLIST_BENCH_RANDOM_COMMAND= python3 scripts/netlist_bench.py \
	    --netlist $(EXTRA_NETLIST) --bench $(EXTRA_BENCH) --models $(CELL_MODELS) $(MACRO_MODELS) \
	    --runs +test=lateclock~+verilator+rand+reset+2 --out $(EXTRA_NETLIST_BAD)/no_random > $(EXTRA_NETLIST_BAD)/no_random.log 2>&1
	grep "start from random register values" $(EXTRA_NETLIST_BAD)/no_random.log

# DESIGN BENCH ON BOTH NETLISTS
# Every run of the design's own bench on the synthesized and the final netlist, from the X check's
# seeds, in the simulator with the flops' delay (DR19). The sign-off command's gatesim check
# runs the same runs without that delay (ULRX verification plan, section Gate simulation), so
# this keeps them under it. All runs of one netlist together get DESIGN_NETLIST_TIMEOUT seconds.
DESIGN_NETLIST_BUILD = $(VERIF_BUILD)/design_netlist
DESIGN_NETLIST_TIMEOUT ?= 7200
DESIGN_RUNS = $(shell python3 -c 'import json; \
    print(" ".join(arg.replace(" ", "~") for arg in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

design-netlist:
	test -n "$(DESIGN_RUNS)" || { echo "design-netlist: the design's bench has no runs"; exit 1; }
	rm -rf $(DESIGN_NETLIST_BUILD)
	status=0; \
	for netlist in synth final; do \
	    file=$$(test $$netlist = synth && echo $(BUILD)/synth/synth.v || echo $(BUILD)/final.v); \
	    $(call run_netlist_bench,$$file,$(TB_ROOT)/ulrx_tb.sv,$(DESIGN_RUNS),$(DESIGN_NETLIST_BUILD)/$$netlist,$(XCHECK_SEEDS),,$(DESIGN_NETLIST_TIMEOUT)) \
	        || status=1; \
	done; \
	exit $$status

# The design bench's underflow run must fail on the final netlist with the underflow bits held at 0.
design-netlist-fails:
	rm -rf $(DESIGN_NETLIST_BUILD)-bad
	python3 tests/cases/extra_netlist_bad.py $(BUILD)/final.v $(DESIGN_NETLIST_BUILD)-bad/underflow_held.v
	! $(call run_netlist_bench,$(DESIGN_NETLIST_BUILD)-bad/underflow_held.v,$(TB_ROOT)/ulrx_tb.sv,+test=underflow~+buffer_drop_word=80018001,$(DESIGN_NETLIST_BUILD)-bad,1) \
	    > $(DESIGN_NETLIST_BUILD)-bad.log 2>&1
	cat $(DESIGN_NETLIST_BUILD)-bad.log
	grep -q "BENCH FAIL underflow: ERROR after a write lost at lane 0's buffer" $(DESIGN_NETLIST_BUILD)-bad.log
	! grep -q "BENCH PASS" $(DESIGN_NETLIST_BUILD)-bad/underflow_seed1.log

# ASSERTIONS ON A BAD ENABLE
# Each patched copy of the RTL must fail the workload run on its assertion and print no pass line. The
# first copy's tail-word enable skips the loads of odd store samples, which no later stage may read. The
# second registers the elastic buffers' read enable, so that a read comes a cycle after the word is marked
# current at its pointer.
GATE_BAD := $(VERIF_BUILD)/gate_bad

define bad_enable_run
rm -rf $(GATE_BAD)/$(1)
mkdir -p $(GATE_BAD)/$(1)
cp -r rtl $(GATE_BAD)/$(1)/
patch -s -d $(GATE_BAD)/$(1) -p1 < tests/cases/$(2)
printf '%s\n' $(RTL_CELL_MODELS) $(MACRO_MODELS) $(addprefix $(GATE_BAD)/$(1)/,$(DESIGN_FILES)) $(TB_ROOT)/ulrx_tb.sv > $(GATE_BAD)/$(1)/files.f
! $(call simulate_rtl,ulrx_tb,$(GATE_BAD)/$(1)/files.f,1,$(BENCH_DEFINES)) +test=workload +period_ns=0.941 > $(GATE_BAD)/$(1)/workload.log 2>&1
grep -m1 "$(3)" $(GATE_BAD)/$(1)/workload.log
! grep -q "BENCH PASS" $(GATE_BAD)/$(1)/workload.log
endef

gate-assertions-fails:
	$(call bad_enable_run,tail_word,tail_word_enable_bad.patch,tail word read after a skipped load)
	$(call bad_enable_run,read_enable,read_enable_registered_bad.patch,head taken as current without a read at its pointer once written)

# LANE DROP WITH A LATE READY
# A lane's write pointer and its ready cross into the core through synchronizers of their own, so the
# zeroed pointer of a lane reset or a loss of lock can reach the deskew a core cycle before the falling
# ready. The RTL simulation always brings both in the same cycle, so the lanedrop run is made on a copy
# of the RTL in which tests/cases/ready_late.patch adds one core register between the deskew's ready
# synchronizer and the level that its lane states read, which models the later arrival of ready. The run
# must end in BENCH PASS there: no drop may set an ERROR bit. Where the deskew is rewritten, the patch is
# made again so that the same single register delays the synchronized ready and nothing else.
READY_LATE := $(VERIF_BUILD)/ready_late

ready-late:
	rm -rf $(READY_LATE)
	mkdir -p $(READY_LATE)
	cp -r rtl $(READY_LATE)/
	patch -s -d $(READY_LATE) -p1 < tests/cases/ready_late.patch
	printf '%s\n' $(RTL_CELL_MODELS) $(MACRO_MODELS) $(addprefix $(READY_LATE)/,$(DESIGN_FILES)) $(TB_ROOT)/ulrx_tb.sv > $(READY_LATE)/files.f
	-$(call simulate_rtl,ulrx_tb,$(READY_LATE)/files.f,1,$(BENCH_DEFINES)) +test=lanedrop +period_ns=0.941 > $(READY_LATE)/lanedrop.log 2>&1
	grep "^drop\|BENCH" $(READY_LATE)/lanedrop.log
	grep "^BENCH" $(READY_LATE)/lanedrop.log | tail -1 | grep -q "BENCH PASS" && ! grep -q "BENCH FAIL" $(READY_LATE)/lanedrop.log

# LANE BRING-UP FROM RANDOM REGISTER VALUES
# lateclock and latelock find a power-up fault of the lane handshake only where the block's flops start
# at random values, as they do in silicon. Each runs here from every start in POWER_UP_SEEDS, and each
# run must end in BENCH PASS with no error line. The bad case is a copy of the RTL whose deskew leaves
# its request as soon as the synchronized ready is low, without the lane's answer through its reset
# synchronizer (tests/cases/handshake_powerup_bad.patch); it must fail from at least one start.
POWER_UP_BUILD := $(VERIF_BUILD)/power_up
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
POWER_UP_RUNS := lateclock latelock

# source root, output folder; prints one line a run and fails if any run failed
define run_power_up
mkdir -p $(2); \
printf '%s\n' $(RTL_CELL_MODELS) $(MACRO_MODELS) $(addprefix $(1)/,$(DESIGN_FILES)) $(TB_ROOT)/ulrx_tb.sv > $(2)/files.f; \
failed=0; \
for run in $(POWER_UP_RUNS); do for seed in $(POWER_UP_SEEDS); do \
    log=$(2)/$${run}_$$seed.log; \
    $(call simulate_rtl_random,ulrx_tb,$(2)/files.f,1,$(BENCH_DEFINES),$$seed,$(BLOCK)) +test=$$run +period_ns=0.941 > $$log 2>&1; \
    code=$$?; \
    if [ $$code = 0 ] && grep "^BENCH" $$log | tail -1 | grep -q "BENCH PASS" && ! grep -q "BENCH FAIL\|^ERROR" $$log; then \
        echo "$$run from start $$seed: pass"; \
    else \
        echo "$$run from start $$seed: FAIL $$(grep -m1 'BENCH FAIL\|^ERROR' $$log)"; failed=1; \
    fi; \
done; done; \
test $$failed = 0
endef

power-up:
	rm -rf $(POWER_UP_BUILD)
	$(call run_power_up,.,$(POWER_UP_BUILD))

power-up-fails:
	rm -rf $(POWER_UP_BUILD)-bad
	mkdir -p $(POWER_UP_BUILD)-bad
	cp -r rtl $(POWER_UP_BUILD)-bad/
	patch -s -d $(POWER_UP_BUILD)-bad -p1 < tests/cases/handshake_powerup_bad.patch
	! { $(call run_power_up,$(POWER_UP_BUILD)-bad,$(POWER_UP_BUILD)-bad/runs); } > $(POWER_UP_BUILD)-bad/runs.log 2>&1
	grep -E "FAIL BENCH FAIL (lateclock|latelock): ERROR reads [0-9a-f]+ before every lane has joined" $(POWER_UP_BUILD)-bad/runs.log

# ZERO-DELAY RACE
# One bench run on a netlist with clock gates, first without the flops' delay, where it must fail, and
# then with it, where it must pass. The project's simulator passes the run without the delay, so both
# runs are built with Verilator and the kit's cell models. Verilator orders the kit's flop models within
# a time step by their data, so a flop can take the value that the same edge gave its driver.
RACE_NETLIST ?= $(BUILD)/synth/synth.v
RACE_RUN ?= +test=workload
RACE_BUILD = $(VERIF_BUILD)/netlist_race
RACE_TIMEOUT ?= 7200

# A build takes 7 to 18 minutes on four jobs and goes to its own log. The seed also sets every flop
# and memory word at random before reset.
# top, file list, build folder, seed
verilate_netlist = (verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module $(1) -f $(2) -Mdir $(3) > $(3).log 2>&1 || (tail -20 $(3).log; false)) \
    && $(3)/V$(1) +verilator+seed+$(4) +verilator+rand+reset+2

# netlist copy folder
race_simulator = $(call verilate_netlist,ulrx_tb,{list},$(1)/verilated,{seed})

netlist-race: netlist-race-delayed

netlist-race-undelayed: override NETLIST_DELAYS := 0
netlist-race-undelayed:
	grep -q "^ *ICGx" $(RACE_NETLIST) || { echo "netlist-race: $(RACE_NETLIST) has no clock gate"; exit 1; }
	rm -rf $(RACE_BUILD)
	mkdir -p $(RACE_BUILD)
	if $(call run_netlist_bench,$(RACE_NETLIST),$(TB_ROOT)/ulrx_tb.sv,$(RACE_RUN),$(RACE_BUILD)/undelayed,1,$(call race_simulator,$(RACE_BUILD)/undelayed),$(RACE_TIMEOUT)) \
	    > $(RACE_BUILD)/undelayed.log 2>&1; then \
	    cat $(RACE_BUILD)/undelayed.log; echo "netlist-race: the run passed without the delays, so no race was seen"; exit 1; fi
	cat $(RACE_BUILD)/undelayed.log
	grep -q "^    BENCH FAIL" $(RACE_BUILD)/undelayed.log
	! grep -q "BENCH PASS" $(RACE_BUILD)/undelayed/*.log

netlist-race-delayed: override NETLIST_DELAYS := 1
netlist-race-delayed: netlist-race-undelayed
	$(call run_netlist_bench,$(RACE_NETLIST),$(TB_ROOT)/ulrx_tb.sv,$(RACE_RUN),$(RACE_BUILD)/delayed,1,$(call race_simulator,$(RACE_BUILD)/delayed),$(RACE_TIMEOUT))
