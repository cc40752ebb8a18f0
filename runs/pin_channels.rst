Pin channels
============

The plan keeps a channel in front of every macro pin edge, for routing and for the hold buffers that
the SRAM inputs need (about 2,500). The first placements left the channels to the placer, with a
soft blockage over each one. The placer and the legalizer put logic into them regardless: the floorplan
check counted 360 cells in the channels, and the elastic buffers' channels were 67 to 69% full.

We tried three ways to keep them clear.

- A hard blockage in the floorplan. Legalization stopped, because the row-end taps lie under it
  (fixed cells under a placement blockage).
- A hard blockage during global placement only, removed before legalization. Cells still moved back
  into the channels in repair and legalization, and the flops that load the SRAM inputs were pushed
  away from the pins. WNS fell from -13.2 to -85.6 ps and TNS from -13.2 to -1,637.7 ps.
- A partial blockage (40% density). Legalization treated it as hard and stopped again.

========================  =========  ============  ===============
channel handling          WNS (ps)   TNS (ps)      cells in channels
========================  =========  ============  ===============
soft blockage             -13.2      -13.2         360
hard during placement     -85.6      -1,637.7      over 280
open, checked             +26.5      0             all channels under 75% full
========================  =========  ============  ===============

We now leave the channels open and hold them to a measure instead: ``scripts/check_floorplan.py``
fails when a channel is more than 75% full, or when all channels together hold less free area than
2,500 BUFx2 cells need at half density (364 um2; 816 um2 are free). The WNS figures of the first and
last rows come from two RTL versions and do not compare directly.

Open: the channels of the lane 1 and lane 2 elastic buffers and of the stream 3 head-hold are 66 to 69% full,
mostly with the 46 tie cells that repair puts beside each write-mask pin. The routed hold repair will
show whether their free area is enough.
