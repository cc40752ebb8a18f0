# FLOORPLAN
# The outline is derived from ulrx10's own synthesis; there is no release outline to keep.
set core_release_outline {}
# The readers and engines fill the middle to the placement density, so that the placer keeps them
# there; the canceller lanes' channels take the rest of the core's width, down to this minimum.
set middle_fill 0.62
set canceller_channel_min 6.0

# CLOCK TREES
# With a limit of 20 ps the tree builder kept back 50 ps for routing and built ulrx10's core tree at 351
# to 376 ps on the 3.0 RTL, too late for the branch balance to reach its aim; with 48 it built 301 to
# 332 ps, and the balance brought the registers' mean to 286 ps.
set clock_tree_skew_limit 48
# The third layout of the 3.0 RTL routed its registers over 273.8 to 298.7 ps about a mean of 287.8 ps,
# 2.2 ps below the window's centre, and the earliest (lane 2's tail words, behind their clock gate)
# stood 13.8 ps from the window's lower bound, inside the 15 ps margin. The tree aims 3 ps later.
set core_insertion_target 292
# The allowance for routing, 8.2 ps, came from layouts that make measure read with guessed layer
# resistances, 5 to 7 ps late of the flow's extraction; the trim stage (flow/trim.tcl) now centres the
# window's sinks on the routed layout, so the tree needs only to land near the window.
set core_insertion_routing_shift 8.2
