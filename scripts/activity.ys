hierarchy -check
proc

# Assertions and the flags that serve them alone are dropped, as in synthesis.
chformal -remove
opt_clean

# REGISTER ARRAYS AS FLOPS
memory
opt -full

# LOAD ENABLES
# Each recirculating mux becomes the enable of its flop, and identical enables are merged, so that bits
# that share one enable share one net.
opt_dff
opt_merge
opt_clean

# SIMULATION NETLIST
bwmuxmap
bmuxmap
demuxmap
opt_clean
