Layouts of the 3.0 RTL
======================

The mends of release 3.0 (ULRX design review, DR30 to DR36) change the RTL that both blocks share, so
both are laid out again from their own synthesis: ``ulrx`` in ``build/flow`` on CPUs 8 to 14 and
``ulrx10`` in ``build/ulrx10`` on CPUs 0 to 7, each at eight threads. Timing is at SS with 5% OCV, the
SRAMs' 10% derate and the uncertainties in. The SRAM models are typical-only, so every figure through a
macro is an estimate. The clock figures are the registers' mean insertion of ``core_clk`` at SS, against
the specification's window of 260 to 320 ps with 15 ps to either bound, and the flow's aim of 285 ps at
the tree stage.

Outlines
--------

Both outlines are derived at 53% (ULRX design plan, sections Floorplan and Outline):

=======  ====================  =============================  ===============
block    cells, scan area      core                           die
=======  ====================  =============================  ===============
ulrx     11,928 um2            251.86 x 157.68 um (55.4% of   256.18 x 162.00 um,
                               2.0's outline)                 41,500 um2
ulrx10   15,872 um2            285.55 x 179.28 um             289.87 x 183.60 um,
                                                              53,220 um2
=======  ====================  =============================  ===============

First layouts
-------------

The first layouts of both blocks (commit b3161b8, before the early-tail mend of DR36) reached GDS in 19
minutes (ulrx) and 36 minutes (ulrx10). ulrx's tree stage left the registers' mean at 326.4 ps, and
stream 0's head macro pin late of its aim behind its strongest gate. The stage moved that gate up the
tree three times, and each move made the pin later (+6.4, +20.1, then +58.4 ps), since the gate's wire
from the upper nets grew and its input loaded them. The weakest gate, ICGx1, then came out best, and
the sign-off command's electrical check failed on its output::

    FAIL  electrical   11 of 13 items passed, 714 s
            fail slew/func/SS: 1 pins over; worst g_stream[0].u_head_hold.u_head_store.u_macro_clk_gate.u_cell/GCLK 0.3823 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 718 s

The tree stage now keeps, for each macro gate, the tree level that came closest to the aim, and puts
the gate back there (commit 08a1aa6, ``flow/cts.tcl``).

Second layouts and the core tree
--------------------------------

With the early-tail mend, ulrx's second layout reached GDS in 18 minutes, its macro gates back where
they belonged (two of them were put back a level). The ECO stage found setup +18.2 ps and hold +9.4 ps,
limits met. ``make measure`` failed on the tree::

    FAIL core_clk macro sinks span 322.2 to 331.0 ps, outside 260 to 320 ps (worst g_stream[4].u_head_hold.u_head_store.u_macro/clk at 331.0 ps)
    FAIL core_clk multiplier sinks span 320.7 to 337.8 ps, outside 260 to 320 ps
    FAIL core_clk port sinks span 324.7 to 339.1 ps, outside 260 to 320 ps
    FAIL core_clk mean insertion 332.5 ps outside 260 to 320 ps

ulrx10's second layout was stopped after its tree stage, with the registers' mean at 305.1 ps after the
branch balance, 20 ps late of its aim; the first layout had reached 284.6 ps.

The tree builder's own figures show why. Its latency for ulrx10's core tree was 301.9 to 318.2 ps in the
first layout and 351.2 to 376.2 ps in the second, from placements that differ only by the early-tail
mend, and it reported that it kept back 50 ps of its 20 ps skew limit for routing (CTS-0911). The root
delay buffers can only add delay, and the branch balance can only speed a branch up to its strongest
buffer, which every one of the 73 branch buffers reached in the second layout (mean 333.0 to 312.5 ps).

We took the tree stage alone from the second layouts' placements, one change at a time:

==========================================================  =========  ================================
change                                                      block      registers' mean (tree stage)
==========================================================  =========  ================================
none (root at the core's centre)                            ulrx       329.3 ps
root in the macro channel                                   ulrx       300.0 ps
balance on, root at the centre                              ulrx       308.5 ps
root in the macro channel and balance on                    ulrx       284.7 ps
tree of SLVT buffers, root in the channel, balance on       ulrx       286.6 ps
tree of SLVT buffers, balance on                            ulrx10     295.0 ps after the balance
BUFx24 added to the balance's sizes                         ulrx10     312.5 ps after the balance
BUFx24 added to the tree's buffers                          ulrx10     316.6 to 336.1 ps (builder)
skew limit of 48 ps, balance on                             ulrx10     284.5 ps after the balance
skew limit of 60 ps                                         ulrx10     312.5 to 349.6 ps (builder)
==========================================================  =========  ================================

In the ulrx rows the core clock pin stayed where the second layout's floorplan had put it, below the
core's centre; with the root in the macro channel the floorplan puts the pin below the root.

The builder's latency moves by tens of ps between placements that differ little, and the branch balance
can take out only what its strongest sizes reach. The third layouts therefore put ulrx's core root in the
macro channel with the balance on (as ulrx10 had it), and give ulrx10's tree builder a skew limit of
48 ps, which leaves the builder room to build an earlier tree whose branches the balance then evens out.

Third layouts
-------------

ulrx's third layout (commit e3229b5) reached GDS in 23 minutes. The floorplan put the core clock pin
below the root in the macro channel, the tree builder left the registers' mean at 283.6 ps, and the
balance brought it to 284.6 ps. The ECO stage found setup +17.7 ps and hold +10.3 ps with the limits
met. ``make measure`` passed (final DEF 25f460e3edbf2b34)::

    core_clk macro sinks 275.2 to 281.2 ps, 15.2 ps to the nearer bound
    core_clk multiplier sinks 281.8 to 291.7 ps, 21.8 ps to the nearer bound
    core_clk port sinks 282.7 to 293.5 ps, 22.7 ps to the nearer bound
    core_clk registers' mean (macros aside) 287.7 ps, -2.3 ps from the window's centre of 290 ps

with a core skew of 25.2 ps, lane skews of 1.0 to 2.6 ps, Gray buses of 229.2 to 253.7 ps with at most
15.1 ps between bits (lane 2), 2.4% SLVT cells, and 53.5% starting utilization, 55.3% routed. The sign-off
command's size, electrical and slack checks passed (``signoff run signoff/ulrx.toml --only
size,electrical,slack``): setup +15.1 ps (func, SS) and hold +9.7 ps (FF, both modes).

ulrx10's third layout (commit e3229b5), with the skew limit at 48 ps, reached GDS in 38 minutes. Its tree
stage left the registers' mean at 284.5 ps, and the ECO stage found setup +21.9 ps and hold +10.3 ps.
``make measure`` failed on two early groups::

    FAIL core_clk multiplier sinks margin 13.8 ps, under 15 ps to the 260 to 320 ps window (worst u_canceller.g_lane[2].u_lane.tail_word[0]$_DFFE_PP_/CLK at 273.8 ps)
    FAIL core_clk port sinks margin 14.9 ps, under 15 ps to the 260 to 320 ps window (worst u_canceller.g_lane[2].u_lane.tail_word[1]$_DFFE_PP_/CLK at 274.9 ps)

The registers spread over 273.8 to 298.7 ps about a mean of 287.8 ps, 2.2 ps below the window's centre,
so the latest stood 21.3 ps inside the upper bound. ulrx10's tree now aims 3 ps later
(``core_insertion_target`` 292 in ``flow/settings_ulrx10.tcl``, commit e879a1c).

ulrx's power check, run alone on its third layout (``signoff run signoff/ulrx.toml --only power``),
passed with 89.5 mW at TT on the workload, 2.51 mW of it leakage, against the goal of 92.0 mW. Its clocks
check passed too (22 of 22).

Fourth layout of ulrx10
-----------------------

With the tree aimed 3 ps later (commit e879a1c), ulrx10's fourth layout reached GDS in 28 minutes. The
tree stage left the registers' mean at 287.4 ps after the balance, and the ECO stage found setup +13.8 ps
and hold +9.2 ps with the limits met. ``make measure`` passed (final DEF 5cc6bfe7cd979088)::

    core_clk macro sinks 279.7 to 293.8 ps, 19.7 ps to the nearer bound
    core_clk multiplier sinks 280.9 to 303.6 ps, 16.4 ps to the nearer bound
    core_clk port sinks 281.6 to 296.8 ps, 21.6 ps to the nearer bound
    core_clk registers' mean (macros aside) 291.9 ps, +1.9 ps from the window's centre of 290 ps

with a core skew of 27.5 ps, lane skews of 1.5 to 2.6 ps, Gray buses of 143.8 to 228.4 ps with at most
28.4 ps between bits (lane 3), 1.6% SLVT cells, and 53.4% starting utilization, 55.0% routed. The sign-off
command's size and slack checks passed, setup +14.7 ps (func, SS) and hold +9.8 ps (FF), but its
electrical check missed one pin::

    FAIL  electrical   11 of 13 items passed, 1081 s
            fail slew/func/SS: 1 pins over; worst g_lane[3].u_clock_mux.u_cell/B1 0.3315 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst g_lane[3].u_clock_mux.u_cell/B1 0.3315 ns (at most 0.32)

The tree stage's shift balance gives each lane root's ``scan_clk`` input its own delay buffers, the
first at the scan port and any further ones at the root's mux. Lane 3 needed only one (374.3 ps in shift
after it), so a BUFx4 at the port, at (154.9, 2.4) um, drives lane 3's mux at (9.5, 165.0) um over about
310 um of wire. The ECO stage saw the limits met on its own extraction and repairs no clock net.

Scan delay buffers across the die
---------------------------------

Lane 2's mux, 256 um from the port with a lone buffer, met the limit, and lane 3's, 310 um away, did not.
The tree stage now gives a root whose mux lies more than 200 um (Manhattan) from the scan port at least
two delay buffers, the second halfway, so that neither drives more than about half the distance
(``scan_buffer_reach`` in ``flow/settings.tcl``, commit 341cbd7). We laid out ulrx10 once more with this
change alone, on the RTL of commit eb11316 (final DEF e3f7b501). Lanes 1 to 3 got their second buffer
halfway, and the shift means rose as follows::

    cts: core_clk mean arrival in shift 379.8 ps after 0 scan delay buffers
    cts: lane_rclk0 mean arrival in shift 374.9 ps after 2 scan delay buffers
    cts: lane_rclk1 mean arrival in shift 394.0 ps after 2 scan delay buffers
    cts: lane_rclk2 mean arrival in shift 422.7 ps after 2 scan delay buffers
    cts: lane_rclk3 mean arrival in shift 412.6 ps after 2 scan delay buffers

The sign-off command's electrical check, run alone on it (``signoff run signoff/ulrx10.toml --only
electrical``), passed::

    PASS  electrical   13 of 13 items passed, 1100 s

Only the electrical check ran on this layout. It predates the head-hold change of commit 14ba654, so the
release lays both blocks out again.

Not run on these layouts: the whole sign-off command (IR, DRC, LVS, gate simulation, equivalence,
crossings and the rest), the own netlist checks, the hand-off views and the DRC seeds.

Layouts after the second release attempt
----------------------------------------

The release attempt at commit 14ba654 (`release_3_0_attempt.rst <release_3_0_attempt.rst>`__) missed the
insertion margin in both blocks, ulrx because the tree builder built its core tree at 349 to 370 ps with
the skew limit at 20 ps, and ulrx10 because routing moved its registers' mean by 7.9 ps. With the tree
settings of commit 5774292 (ulrx's skew limit 56 ps, ulrx10's routing allowance 6.2 ps), we laid out
both blocks again from the RTL of 14ba654, in ``build/`` of the working checkout.

ulrx's tree builder built the core tree at 268.9 to 309.8 ps, the branch balance took the registers'
mean from 279.3 to 284.9 ps against an aim of 285 ps, and the ECO stage found setup +20.7 ps and hold
+11.2 ps with the limits met. ``make measure`` passed (final DEF a3a5b2a33dfee63e, SHA-256)::

    core_clk macro sinks 277.6 to 284.6 ps, 17.6 ps to the nearer bound
    core_clk multiplier sinks 278.5 to 296.4 ps, 18.5 ps to the nearer bound
    core_clk port sinks 283.3 to 292.9 ps, 23.3 ps to the nearer bound
    core_clk registers' mean (macros aside) 289.1 ps, -0.9 ps from the window's centre of 290 ps

with a core skew of 27.0 ps, lane skews of 3.6 to 6.7 ps (the larger limit lets the lane trees spread
too), Gray buses of 224.2 to 300.1 ps with at most 33.3 ps between bits (lane 1), 1.6% SLVT cells and
53.5% starting utilization.

ulrx10's tree met its aim at placement (registers' mean 284.8 ps after the balance and repair, aim
285.8 ps), and the ECO stage found setup +15.8 ps and hold +10.7 ps with the limits met. Routing moved
the mean by 9.0 ps to 293.8 ps, and ``make measure`` failed by 0.3 ps (final DEF a20c851a36fa09a0)::

    core_clk macro sinks 279.9 to 292.9 ps, 19.9 ps to the nearer bound
    core_clk multiplier sinks 279.7 to 305.3 ps, 14.7 ps to the nearer bound
    core_clk port sinks 286.7 to 303.4 ps, 16.6 ps to the nearer bound
    core_clk registers' mean (macros aside) 293.8 ps, +3.8 ps from the window's centre of 290 ps
    FAIL core_clk multiplier sinks margin 14.7 ps, under 15 ps to the 260 to 320 ps window (worst u_canceller.g_lane[2].u_lane.part_low[0][1]$_DFF_P_/CLK at 305.3 ps)

Core skew 29.6 ps, lane skews 0.8 to 1.5 ps, Gray buses of 123.2 to 213.1 ps with at most 15.7 ps between
bits, 2.4% SLVT cells, 53.5% starting and 55.0% routed utilization.

The shift from the tree stage's estimate to the routed layout has now been 4.5, 7.9 and 9.0 ps in three
layouts of ulrx10, while its multiplier registers span 25.6 ps of the 30 ps that the margins leave. A
fixed allowance at the tree stage cannot hold the mean within the 4 ps that this leaves, so the mend
belongs after routing: an ECO step that measures the registers' mean on the extracted layout and moves
the whole tree by resizing its root, then routes the change. It is not yet written.

The sign-off command's size, electrical and slack checks, run alone on each of these two layouts
(``signoff run --only size,electrical,slack``), passed in both::

    ulrx    PASS  electrical   13 of 13 items passed, 480 s
    ulrx    PASS  slack        36 of 36 items passed, 483 s      setup +15.6 ps, hold +10.6 ps
    ulrx10  PASS  electrical   13 of 13 items passed, 1430 s
    ulrx10  PASS  slack        36 of 36 items passed, 1437 s     setup +13.7 ps, hold +10.0 ps

Nothing else of the sign-off command, and no own check but ``make measure``, ran on them.
