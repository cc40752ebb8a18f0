# FLOORPLAN
# The outline is derived from ulrx10's own synthesis; there is no release outline to keep.
set core_release_outline {}
# The readers and engines fill the middle to the placement density, so that the placer keeps them
# there; the canceller lanes' channels take the rest of the core's width, down to this minimum.
set middle_fill 0.62
set canceller_channel_min 6.0

# CLOCK TREES
set clock_root macro_channel
# The tree builder leaves ulrx10's core branches up to 15 ps apart (flow/clock_balance.tcl).
set clock_balance 1
