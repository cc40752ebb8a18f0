include = ["signoff/ulrx_common.toml", "signoff/ulrx_eco_except.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# SECOND BENCH
[[extra_bench]]
top = "ulrx_tb"
files = ["build/eco/src/tb/ulrx_tb.sv"]
plusargs = ["+test=laneerror", "+test=rejoin", "+test=integwrite", "+test=underflow +buffer_drop_word=80018001"]

# FROZEN LAYOUT
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed 1.0 layout. Under except stand the registers that the patch adds, new sinks of the core tree, and the gates of the old cones that the patch left without load and the ECO swept; fillers are not compared"

# ECO TARGETS
# At most twice what the patch's synthesized cones give: 449 copied cells and 8 added registers, which
# connect to 808 nets (the ECO's cone report).
[[goal]]
figure = "cells_added"
max = 914

[[goal]]
figure = "nets_rerouted"
max = 1616
