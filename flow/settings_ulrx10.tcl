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
