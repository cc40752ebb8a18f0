# SIMULATION
# poppy compiles and runs at once, in four states, and exits 1 on $error. The RTL sets no timescale,
# so the testbench's is given for it. Netlists run with the kit's cell models, whose specify blocks and
# timing checks -nospecify leaves out. Their only delays are those of the wrapped cells that the netlist
# scripts write, which -nospecify does not touch.
# Arguments: top, file list, seed and, where the bench needs them, its defines (NAME or NAME=VALUE).
SIMULATOR := poppy
SIMULATOR_THREADS := 4
simulate_rtl = $(SIMULATOR) sim --top $(1) -f $(2) --seed $(3) --timescale 1ns/1ps --threads $(SIMULATOR_THREADS)$(if $(4), $(addprefix -D,$(4)))
# The block's flops start from values drawn from the seed in the fifth argument, in two states, and the
# sixth names the block's module; the testbench stays in four states.
simulate_rtl_random = $(call simulate_rtl,$(1),$(2),$(3),$(4)) --two-state=random:$(5) --two-state-module $(6)
simulate_netlist = $(SIMULATOR) sim --top $(1) -f $(2) --seed $(or $(3),1) --timescale 1ns/1ps -nospecify --threads $(SIMULATOR_THREADS)$(if $(4), $(addprefix -D,$(4)))
# A netlist whose flops start from values drawn from the seed in the fifth argument, in two states; the
# sixth names the netlist's top module. The cells' models and the testbench stay as above.
simulate_netlist_random = $(call simulate_netlist,$(1),$(2),$(3),$(4)) --two-state=random:$(5) --two-state-module $(6)
