First placement at full size
============================

The RTL as listed in design.json was synthesized, floorplanned and placed at full size with
``make place``, then taken through the clock tree with ``make cts`` (outside CI).

Synthesis
---------

The RTL changed between runs. The last run (76,746 cells, 15,934 of them registers) gave 12,142 um2 of
cells with every flop counted as its scan twin, and 9,116 um2 of macros. The plan estimated 51,300
cells. The core is therefore 251.0 x 159.8 um at 53%, not the planned 235 x 147 um.

=======================  ==========  ===========
unit                     plan        synthesized
=======================  ==========  ===========
derotator engines (2)    16,000      25,139
canceller                12,500      18,134
stream readers (8)       2,800       13,408
output arbiter           5,000       7,382
head holds (8)           2,000       4,616
sample rings (4)         2,400       2,852
register port            6,000       2,047
deskew                   1,500       1,416
lane ingress (4)         1,600       852
return-link receiver     1,000       453
ports and wrappers       500         447
total                    51,300      76,746
=======================  ==========  ===========

Cells are counted by ``scripts/cell_counts.py``: each gate goes to the unit of the first register or
macro, in name order, whose inputs it drives. The stream readers hold 1,700 cells each against 350
planned, and the engines and canceller half as much again as planned.

Placement
---------

All 15,892 flops but the synchronizer first stages became SDFH scan flops after the floorplan, and 16
chains were stitched by place after the first global placement: four lane chains of 107 flops and
twelve core chains of 1,271 or 1,272. Then came timing-driven global placement, design repair and
legalization. Two runs on two versions of the RTL:

================================  =====================  =====================
figure                            77,139 cells           76,746 cells
================================  =====================  =====================
core                              251.4 x 159.8 um       251.0 x 159.8 um
placed area, macros included      21,797 um2, 54%        21,770 um2, 54%
global placement overflow         0.0994                 0.0986
WNS / TNS, core_clk, func, SS     +26.5 / 0 ps           -9.7 / -14.0 ps
hold, ideal clocks                +6.2 ps                +5.3 ps
SLVT share                        3.6% of cells          not measured
power grid, unconstrained ends    whole, none            whole, none
equivalence with the RTL          proved                 proved (80 s)
floorplan check                   pass                   pass
================================  =====================  =====================

Both runs are within the -47 ps allowed at this stage. The worst core_clk endpoints of the last run
are all in canceller lane 0's partial products::

    u_canceller.g_lane[0].u_lane.part_high[1][23]$_DFF_P_/D   870.8  880.5   -9.7 (VIOLATED)
    u_canceller.g_lane[0].u_lane.part_low[0][16]$_DFF_P_/D    880.1  884.3   -4.3 (VIOLATED)
    u_canceller.g_lane[0].u_lane.part_low[0][25]$_DFF_P_/D    870.5  869.3    1.1 (MET)

The worst path starts at the tail sample select, which fans out to the whole tail word. Repair built
a buffer tree of four levels on it, which takes 310 ps before the first gate of the multiplier::

    u_canceller.g_lane[0].u_lane.tail_pick[3]$_DFF_P_/QN (SDFHx4, SLVT)    48.5   48.5  fanout 10
    rebuffer4391/Y (BUFx3_ASAP7_75t_SL)                                      34.6   83.1  fanout 15
    _106290_/Y (BUFx2_ASAP7_75t_L)                                           65.0  229.6  fanout 14
    rebuffer4862/Y (BUFx2_ASAP7_75t_L)                                      126.0  355.7  fanout 18
    _106689_/Y (AO221x1_ASAP7_75t_R)                                         59.6  415.3
    ...  three full adders and eight gates
    _134874_/Y (XNOR2x1_ASAP7_75t_L)                                         25.5  880.4
    library setup time                                                      -42.2  870.8 required
    slack                                                                           -9.7

In the earlier run the worst path ran from a tap coefficient register through 21 cells, eight of them
full adders, into ``part_low`` (+26.5 ps). Either way the canceller lane's select and first
multiplier stage share one cycle, which leaves the least margin in the design. Registering the
selected tail sample, or copying ``tail_pick`` per half of the word, would take the select tree out
of that cycle.

Clock tree (outside CI)
-----------------------

``flow/cts.tcl`` built the trees on the 77,139-cell placement and repaired setup and hold at the SS
corner only, on estimated wires. The core tree has 562 buffers, 340 to 355 ps of latency and 15 ps of skew; the lane trees
145 to 190 ps and 2 to 5 ps. After repair WNS was +17.9 ps (a derotator CORDIC to multiplier path)
and hold +13.3 ps, with 302 hold buffers.

What is open
------------

- Core tree latency is 340 to 355 ps, above the specification's 260 to 320 ps window. The tree has
  not yet been split into a macro branch and a register branch, and its root buffer has not been
  placed near the centre.
- Hold was repaired at SS only; FF and the SRAM hold at FF are not yet in the flow.
- The ``shift`` mode is not timed in the flow, only by sign-off.
- Nothing has been routed, so there is no DRC count, no extracted timing and no Gray-bus skew.
