# FLOORPLAN
# The outline is derived from ulrx10's own synthesis; there is no release outline to keep.
set core_release_outline {}
# The readers and engines fill the middle to the placement density, so that the placer keeps them
# there; the canceller lanes' channels take the rest of the core's width, down to this minimum.
set middle_fill 0.62
set canceller_channel_min 6.0
