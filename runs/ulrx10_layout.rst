ulrx10 layout
=============

Release 3.0 adds ``ulrx10``, the same RTL at NSTREAM = 10, as a block of its own. We take it from
synthesis to a routed layout with the ECO stage and a GDS with ``make eco gds BLOCK=ulrx10``, in
``build/ulrx10``. The block reads ``flow/settings.tcl`` and then ``flow/settings_ulrx10.tcl``. Timing
figures are at SS with 5% OCV, the SRAMs' 10% derate and the uncertainties in. The SRAM models are
typical-only, so every figure through a macro is an estimate.

First synthesis
---------------

``make synth BLOCK=ulrx10`` gives 87,563 cells against the plan's 87,000, with 20,973 registers and
967 clock gates. Cells by unit from ``scripts/cell_counts.py``, beside ulrx's synthesis of the same
RTL:

=======================  ==========  ==========  =========  ===============
unit                     ulrx        ulrx10      change     plan's change
=======================  ==========  ==========  =========  ===============
derotator engines        24,402      34,571      +10,169    +12,000
canceller                12,864      19,990      +7,126     +6,400
stream readers           11,523      14,330      +2,807     +2,900
output arbiter           4,182       6,282       +2,100     +1,000 (both)
register block           1,416       1,618       +202
head holds               3,712       4,738       +1,026     +900
sample rings             2,013       2,264       +251
deskew                   1,333       1,360       +27
lane ingress             650         647         -3
return-link receiver     426         392         -34
ports and other          1,222       1,371       +149
total                    63,743      87,563      +23,820    +23,300
=======================  ==========  ==========  =========  ===============

The third engine comes in 1,800 cells under the plan and the output arbiter 1,100 over it. The
synthesis estimate meets the 941 ps clock with 19 ps to spare (ulrx: 21 ps).

Outline
-------

R7 applies on ulrx10's own synthesis. The cells at their scan twin's area take 14,941.2 um2 and the
22 macros 11,223.1 um2. At 53% and 1.6:1 that gives a core of 279.07 x 177.12 um (49,429 um2) on the
floorplan's grid, and with the 2.16 um margin a die of 283.39 x 181.44 um, 51,418.6 um2. That die is
ulrx10's ceiling, against the plan's estimate of about 51,500 um2.

Floorplan
---------

The floorplan keeps ulrx's arrangement and groups the east by canceller lane:

- A head hold joins the group of its stream's lane, stream index / 4 read from its instance name, so
  lanes 0, 1 and 2 hold 4, 4 and 2 head holds.
- A lane whose head holds all fit above its tail within the core's height stands in one column. Lane
  2's column is 172.3 um against a 177.1 um core; lanes 0 and 1 keep one head hold on the tail and a
  column of three facing their logic, as in ulrx.
- The middle is derived from the cell area of the readers and engines (7,765 um2, each gate counted
  with the first register it drives) at the placement density of 62%. The canceller channels take
  the rest of the width, 9.50 um each against ulrx's 16 um.
- The core root stands in the macro-free channel nearest the centre of the macro area (156.1, 73.8
  um), which is lane 0's logic channel at x = 156.7 um. ``core_clk`` and ``scan_clk`` enter below it.

Regions as the floorplan reports them. Free area is what the macros and their halos leave, and cells
are the planned units' area at scan twin's area; ulrx's floorplan, unchanged, for comparison:

========  ===========  ==========  ==============  ===========  ===========
region    ulrx10 (um)  ulrx (um)   ulrx10 free     ulrx10 fill  ulrx fill
========  ===========  ==========  ==============  ===========  ===========
west      63.40        63.40       7,351 um2       11%          13%
middle    71.68        56.40       12,696 um2      61%          65%
lane 0    45.38        51.88       4,540 um2       32%          31%
lane 1    43.22        49.72       4,185 um2       33%          33%
lane 2    32.70                    3,237 um2       39%
east      22.68        22.68       3,641 um2       40%          35%
========  ===========  ==========  ==============  ===========  ===========

Pins keep ulrx's edges and order with the clock keep-outs. The grid is ulrx's, with the same pitches
over the new outline. Scan keeps 16 chains: four lane chains of 57 flops and twelve core chains of
1,725 or 1,726 flops over the 20,931 scan flops.

The floorplan check now also holds each head hold to its stream's lane. Swapping the head holds of
streams 7 and 8 in the placed DEF (``tests/cases/floorplan_head_group_bad.py``) fails it on both, and
on nothing else::

    FAIL head hold g_stream[7].u_head_hold.u_head_store.u_macro: in lane 2's group, not lane 1's (stream 7)
    FAIL head hold g_stream[8].u_head_hold.u_head_store.u_macro: in lane 1's group, not lane 2's (stream 8)

Layout 1: the tree's mean too late
----------------------------------

The first layout (commit 784cfc0) took 8 minutes 50 seconds to GDS. Placement put the readers and
engines over the middle and the west at about the placement density, and the canceller lanes' logic
about one group east of its tail, towards the output and return-link logic, as in ulrx's own
placement. The worst placed path, at +14.9 ps, runs from lane 2's tail sample select through its
partial products, as in ulrx. The early check passed (lock, placement, constrained, exceptions, sdc).

The tree builder reported the core tree at ``Latency 292.6 - 305.7 ps, skew 13.1 ps``. The registers'
mean on estimated wires was below the root's aim less its tolerance (282 ps), so the flow added a
root delay buffer. The quickest of the twelve strengths still added about 13 ps::

    cts: 1 root delay buffers (BUFx6f_ASAP7_75t_L), core_clk mean arrival 294.8 ps
    cts: core_clk mean arrival 294.8 ps after 1 root delay buffers, aiming at 285.0 ps

Routed and extracted, ``make clock-trees`` then failed the 15 ps margin::

    core_clk    multiplier   2444   291.7   308.4   298.7   16.8
    core_clk    port          240   293.3   311.9   302.7   18.6
    core_clk    register    18049   290.4   313.6   299.2   23.2
    FAIL core_clk multiplier sinks margin 11.6 ps, under 15 ps to the 260 to 320 ps window
    FAIL core_clk port sinks margin 8.1 ps, under 15 ps to the 260 to 320 ps window

The cause is the step, not the tree: the buffer left the mean 9.8 ps after the aim where it had been
about 4 ps before it. ``flow/cts.tcl`` now takes a root delay buffer out again when it leaves the mean
further from the aim than it was without it. ulrx's one root buffer brings its mean nearer (285.4 ps),
so ulrx keeps it. The resizer refuses to remove a buffer on the clock root's net (RSZ-0097), which
stopped the second layout at the tree stage, so the buffer is taken out by reconnecting its loads.

Where the mean must lie
-----------------------

With the buffer taken out (fourth layout, stopped at the tree stage) the mean on estimated wires was
281.7 ps, 3.3 ps short of the aim. The first layout shows how far each group lies from the registers'
mean once routed: the macro pins 12.3 ps before it and the port registers up to 12.7 ps after it. The
latest registers are gated banks (head-hold write data, output queue entries), about 14 ps after the
mean, whose gates the tree builder balances coarsely. To keep 15 ps to both bounds the routed mean
must therefore lie between about 287 and 292 ps, and 281.7 ps on estimated wires would have left the
earliest macro pin about 13 ps inside the window. We stopped that layout.

Where the root delay buffers leave the mean outside the tolerance, the tree's own root buffer now
takes the strength that lands the mean nearest the aim. In the fifth layout it became a BUFx6f
(LVT), for a mean of 286.5 ps on estimated wires.

Layout 5
--------

Commit 8db80c8 built the fifth layout in 8 minutes 17 seconds. Figures by stage, setup at SS and hold
at SS and FF in both modes, in the flow's own timing:

============================  ===========  ==========  =======================================
stage                         setup (ps)   hold (ps)   notes
============================  ===========  ==========  =======================================
placement, ideal clocks       +14.9        -12.3       54% placed, overflow 0.0987
clock tree and repair         +21.7        +9.4        1,753 hold buffers, SLVT 5.5% to 2.8%
global route, before repair   +15.8        -9.1
routed, extracted             +19.0        +8.3        0 DRC violations after 7 passes
ECO stage, final              +10.1        +8.3        SLVT 1.9%, 2,176 hold buffers
============================  ===========  ==========  =======================================

The final area is 27,170 um2 (55.0% of the core, from 53.4% at the start), and the route ends with no
DRC violations and no overflow. Recovery of threshold voltage spends setup slack down to the 10 ps
margin. ``make clock-trees`` on the final DEF, at SS on extracted wires::

    core_clk    macro          23   277.6   286.0   281.3    8.4
    core_clk    multiplier   2444   282.8   300.1   290.3   17.3
    core_clk    port          240   285.1   303.3   295.0   18.2
    core_clk    register    18049   281.4   305.0   291.0   23.6
    core_clk    all         20756   277.6   305.0   290.9   27.4
    core_clk port sinks 285.1 to 303.3 ps, 16.7 ps to the nearer bound
    core_clk registers' mean (macros aside) 291.0 ps, +1.0 ps from the window's centre of 290 ps

The lane trees lie at 114 to 143 ps with at most 6.7 ps of skew. The 23 gated macro clock pins
arrive 277.6 to 286.0 ps, 9.7 ps before the registers' mean on average.

Timing by the sign-off command
------------------------------

``signoff run --only slack,electrical,clocks`` on the final layout of each routed run, with ulrx10's
limits (signoff/ulrx10.limits.toml) and a configuration that follows ulrx's, in ps:

========================  =======================  =======================
figure                    layout 1                 layout 5
========================  =======================  =======================
func setup, SS            +12.4                    +15.8
func setup, TT and FF     +186.6, +258.0           +164.3, +241.5
func hold, SS, TT, FF     +31.6, +17.8, +8.3       +36.3, +21.8, +8.0
shift setup, SS           +6,220                   +6,392
shift hold, SS, TT, FF    +31.6, +17.8, +8.3       +36.3, +21.8, +8.0
TNS, setup and hold       0                        0
electrical                pass (13)                pass (13)
clocks                    pass (22)                pass (22)
========================  =======================  =======================

The worst setup paths of layout 5 run inside the engines' CORDIC stages (``z_stage`` to
``y_stage``), which threshold voltage recovery leaves at its margin. The worst hold at FF is a scan
link from an output queue register into canceller lane 1's state register.

Layout 6: the tree on the 3.0 RTL comes late and uneven
-------------------------------------------------------

The RTL corrections of release 3.0 (DR25's rank, the body beat's down flag at three lanes) brought
ulrx10 to 87,160 cells, and ``make eco gds BLOCK=ulrx10`` at commit 9da63b0 built a new layout (die
282.53 x 181.44 um, middle 70.82 um). The tree builder reported the core tree later than before::

    [INFO CTS-0102]  Path depth 8 - 9
    [INFO CTS-0901]  Latency 303.0 - 317.5 ps, skew 14.6 ps, largest slew at a register 45.2 ps, wire 42966 um
    cts: tree root clkbuf_0__022068_ resized to BUFx12f_ASAP7_75t_L, core_clk mean arrival 295.0 ps
    cts: core_clk mean arrival 295.0 ps after 0 root delay buffers, aiming at 285.0 ps

No root buffer could bring the mean back to the aim, since the flow only adds delay there. Routed,
``make measure`` failed::

    core_clk    macro          23   283.9   297.6   289.5   13.7
    core_clk    multiplier   2445   288.0   315.2   303.6   27.2
    core_clk    port          240   293.2   319.5   307.7   26.3
    core_clk    register    17934   287.9   319.7   301.0   31.8
    FAIL core_clk multiplier sinks margin 4.8 ps, under 15 ps to the 260 to 320 ps window (worst u_canceller.g_lane[1].u_lane.tail_pick[2][6]$_DFF_P_/CLK at 315.2 ps)
    FAIL core_clk port sinks margin 0.5 ps, under 15 ps to the 260 to 320 ps window (worst u_output.skid_data[31]$_DFFE_PP_/CLK at 319.5 ps)

Even with the mean moved to the centre, the multiplier and port registers together spread over 31.5 ps,
more than the 30 ps that the margin leaves. The arrivals on the timer's estimate, grouped by the tree,
show where the spread lies: the registers of one leaf buffer spread over 2 to 5 ps, but branches lie
far apart. Below the first level-2 branch, one level-3 branch of 4,218 registers had a mean of 301.5 ps
and its siblings 287.4 to 289.7 ps; over the die, the east half from x = 180 um (canceller lanes 1 and 2,
output, return link) came 10 to 20 ps after the middle. Gated and ungated registers had the same mean
(302.6 and 299.1 ps), so the gates were not the cause.

Three settings of the tree builder, each from the tree stage on the same placement, on four CPUs:

=====================================  ============================================================
tree builder setting                   tree
=====================================  ============================================================
``-max_skew 10`` (from 20)             the same tree: Latency 303.0 - 317.5 ps, skew 14.6 ps
``-may_skew 0``                        the same tree
``-sink_clustering_size 32``           Latency 277.9 - 299.3 ps; on the estimate the mean reached the
                                       aim (284.8 ps) but the registers still spread over 33.9 ps and
                                       the multiplier registers over 35.2 ps
=====================================  ============================================================

Runs with clustering sizes of 48 and 24 were stopped once the balance below was found, so their trees
were not judged. The cause is the tree builder's delay model, which balances the tree to 14.6 ps where
the timer finds 30 ps between branches, and no setting of it gave balanced branches.

Layouts 7 and 8: branch balance
-------------------------------

``flow/clock_balance.tcl`` (commit 2caea4b) sizes each branch buffer above the leaves, level by level
from the root, to bring its registers' mean nearest the root's aim, among BUFx8, BUFx12f and BUFx16f in
RVT, LVT and SLVT and never weaker than built. Tried on layout 6's tree database it took 46 s, resized
12 of 38 branch buffers and brought the estimate from a mean of 295.4 ps and 33.4 ps of spread to
284.8 ps and 19.7 ps. In layout 7 it ran before the macro gates and the repair, as planned::

    cts: branch balance of core_clk from the registers' mean of 289.1 ps, aiming at 285.0 ps
    cts: branch balance resized 11 of 38 tree buffers, core_clk registers' mean 284.2 ps

but after the repair the multiplier registers spread over 30.5 ps again on the estimate: the repair and
its legalization had moved the tree, and one level-2 branch of 4,088 registers came 9.7 ps after the
mean. We stopped layout 7 after routing. The balance now runs again after the repair, leaves included,
the macro pins' gates or delay buffers take their aims anew, and setup and hold are repaired once more
(commit 3a58836). On layout 7's tree database that second pass resized 180 of 539 buffers in 260 s and
left the multiplier registers over 10.4 ps and the port registers over 4.9 ps.

Layout 8, at commit 3a58836::

    cts: branch balance resized 190 of 539 tree buffers, core_clk registers' mean 284.6 ps
    cts: g_stream[4].u_head_hold.u_head_store.u_macro/clk behind ICGx8DC_ASAP7_75t_R after the balance, +3.1 ps from its aim
    cts: core_clk mean arrival 284.5 ps after the balance and repair

The route ended with no DRC violation. ``make measure`` on the final layout, at SS on extracted wires::

    core_clk    macro          23   276.9   286.3   280.8    9.4
    core_clk    multiplier   2445   282.1   302.5   292.9   20.3
    core_clk    port          240   286.7   297.5   292.6   10.7
    core_clk    register    17934   279.4   301.4   289.9   22.0
    core_clk    all         20642   276.9   302.5   290.2   25.5
    core_clk macro sinks 276.9 to 286.3 ps, 16.9 ps to the nearer bound
    core_clk multiplier sinks 282.1 to 302.5 ps, 17.5 ps to the nearer bound
    core_clk port sinks 286.7 to 297.5 ps, 22.5 ps to the nearer bound
    core_clk registers' mean (macros aside) 290.2 ps, +0.2 ps from the window's centre of 290 ps
    clock trees: PASS

The lane trees lie at 132.0 to 138.7 ps with at most 4.1 ps of skew, the Gray buses at most 224.0 ps
with 15.0 ps of skew (lane 2), SLVT is 2.8% of cells, and the core is 53.4% used at the start and 55.0%
routed. The extracted wires put the routed mean 5.7 ps after the tree stage's estimate (284.5 ps),
against the 4 ps that ``core_insertion_routing_shift`` allows, so the mean lands 0.2 ps past the
window's centre instead of 1 ps before it.

Sign-off checks and own checks on layout 8
------------------------------------------

``signoff run signoff/ulrx10.toml --only`` with every check but gatesim, coverage and mutants, ``-j 8``,
on layout 8 at commit 3a58836 (patience 3 then), about 170 minutes, each check with the seconds from the
command's start at which it ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  bench        20 of 20 items passed, 141 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 298 s
    PASS  crossings    8 of 8 items passed, 312 s
    PASS  grid         7 of 7 items passed, 836 s
    PASS  lvs          7 of 7 items passed, 1332 s
    PASS  electrical   13 of 13 items passed, 1518 s
    PASS  parasitics   3 of 3 items passed, 1520 s
    PASS  slack        36 of 36 items passed, 1528 s
    PASS  corners      11 of 11 items passed, 1531 s
    PASS  rtl          7 of 7 items passed, 1824 s
    PASS  routing      5 of 5 items passed, 3107 s
    PASS  macros       23 of 23 items passed, 3122 s
    PASS  drc          3 of 3 items passed, 3219 s
    PASS  exceptions   3 of 3 items passed, 3729 s
    PASS  constrained  19 of 19 items passed, 3730 s
    PASS  clocks       22 of 22 items passed, 3730 s
    PASS  sdc          27 of 27 items passed, 3731 s
    ERROR power        0 of 1 items passed, 9973 s
            error run: the workload test=workload fails on the final netlist: no verdict after 40 minutes; see build/signoff/ulrx10-cand/activity/run.log
    ERROR ir           0 of 1 items passed, 9973 s
            error run: the workload test=workload fails on the final netlist: no verdict after 40 minutes; see build/signoff/ulrx10-cand/activity/run.log
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL ulrx10 (not signed off): 23 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults; not run: coverage, mutants, gatesim, record

Its figures: setup +14.9 ps (func, SS), hold +10.0 ps (FF), 87,138 cells synthesized as the command
counts them, a die of 51,262 um2 against the 51,419 um2 goal, a cell area of 15,608 um2, 1,229 Msps and
a turnaround of 16 cycles. DRC ran on 111 of the die's 551 windows. The power and ir checks failed on
their time-out: the workload run on the final netlist, with the flops' 20 ps delay of ``sim.delay_ps``
(first recorded here as without delays, which was wrong), had spent 7,200 CPU seconds without a verdict.
They passed once the delay was left out (below).

Every own check of ``make signoff``'s list passed on layout 8 at commits 3a58836 to 2d7288b (the layout of
3a58836), each bad case failing as it must: ``measure`` (216 s) and ``measure-fails``, ``scan-shift`` and
``scan-shift-fails``, ``xcheck-netlist`` and ``xcheck-netlist-fails``, ``deskew-fails``,
``extra-netlist`` (892 s) and ``extra-netlist-fails``, ``gate-assertions-fails``, ``activity`` and
``activity-fails``, ``hold-buffers``, ``hold-buffers-final`` and ``hold-buffers-fails``, ``views``,
``views-check`` and ``views-check-fails``; ``make deskew`` passed at 9da63b0 (same RTL and bench, worst
release 18.975 ns), and ``design-netlist`` with its bad case at f4d8d98. The first ``views-check`` failed
because ``views`` with ``KEEP_LAYOUT=1`` kept the views of layout 6 in the build folder; written again,
they passed. ``power-breakdown`` reads the power check's output; it ran after the power check passed
(below).

DRC with three more seeds
-------------------------

``signoff run signoff/ulrx10.toml --only drc --seed N``, each in a folder of its own, on layout 8:

======  =======  ==========================  =========================================
seed    result   windows judged              markers in rules that stock blocks break
======  =======  ==========================  =========================================
(none)  PASS     111 of 551                  66,066 in 15 rules
2       PASS     111 of 551, 2,642 s         64,607 in 15 rules
3       PASS     111 of 551, 2,529 s         62,793 in 15 rules
4       PASS     111 of 551, 2,602 s         64,028 in 15 rules
======  =======  ==========================  =========================================

No marker lay outside those rules. The command names its window files by their place in the sample,
not on the die, so the overlap of the four samples was not worked out.

Gate simulation, power and IR without the flops' delay
------------------------------------------------------

The sign-off command's gate simulation was slow because of the flops' 20 ps delay of the configuration's
``[sim]`` table, which Verilator runs as 20,859 processes of their own: without it, one run on the
synthesized netlist took 33 s where it had taken 55 minutes (ULRX verification plan, section Gate
simulation of ulrx10). Commit ab9c9db leaves the delay out of ulrx10's configuration and the tool row
out of ``signoff/pending``. On layout 8, ``signoff run signoff/ulrx10.toml --only gatesim,power,ir -j 8``
(patience 6 then, 41 minutes)::

    PASS  power        8 of 8 items passed, 1827 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      24 of 24 items passed, 2056 s
    PASS  ir           2 of 2 items passed, 2447 s
            note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9
    figures: power_mw=106.6

    drop/VDD  1.0126 % (at most 3), 7.09 mV at g_ring[3].u_ring.u_sram.u_macro (53.72, 157.248)
    drop/VSS  0.867 % (at most 3), 6.07 mV at clkbuf_leaf_4__022068_ (64.098, 34.56)

Every one of the 96 gate runs passed (12 runs, both netlists, seeds 1 to 3 and all ones): 3,948 CPU
seconds for the 48 on the synthesized netlist and 6,794 for the 48 on the final netlist, the longest
216 s. The power check's workload run on the final netlist took 419 s. Power at TT on the workload is
106.6 mW: macros 64.3 (54.0 of them the specification's fixed power), registers 18.6, clock trees 11.0,
logic 12.7, leakage 2.9 of the total. ``make power-breakdown BLOCK=ulrx10`` on this output, and its bad
case, passed: by unit with its macros, head holds 24.1 mW, canceller 20.3, engines 19.6, rings 19.5,
lane ingress 7.3, readers 2.3, output 1.3; clock trees 10.0 and hold buffers 0.09 apart.

Whole sign-off run with the record
----------------------------------

``signoff run signoff/ulrx10.toml --record -j 8`` on layout 8 at commit f747761 (patience 3; the
command refuses ``--record`` together with ``--release``), 62 minutes, each check with the seconds
from the command's start at which it ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  bench        20 of 20 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  crossings    8 of 8 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  grid         7 of 7 items passed, 795 s
    PASS  lvs          7 of 7 items passed, 899 s
    PASS  placement    4 of 4 items passed, 906 s
    PASS  electrical   13 of 13 items passed, 1678 s
    PASS  parasitics   3 of 3 items passed, 1680 s
    PASS  slack        36 of 36 items passed, 1690 s
    PASS  corners      11 of 11 items passed, 1690 s
    PASS  power        8 of 8 items passed, 2111 s
    PASS  rtl          7 of 7 items passed, 2415 s
    PASS  ir           2 of 2 items passed, 2667 s
    PASS  gatesim      24 of 24 items passed, 2767 s
    PASS  macros       23 of 23 items passed, 2783 s
    PASS  routing      5 of 5 items passed, 3361 s
    PASS  drc          3 of 3 items passed, 3416 s
    PASS  mutants      2 of 2 items passed, 3514 s
    PASS  exceptions   3 of 3 items passed, 3732 s
    PASS  clocks       22 of 22 items passed, 3734 s
    PASS  constrained  19 of 19 items passed, 3734 s
    PASS  sdc          27 of 27 items passed, 3734 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ulrx10: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    mutants  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 3 set aside)
    mutants  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
             note: all: 93.3% by the design's own bench alone, which is what binds at a release
    coverage lines    99.345 % (at least 90), 1213 of 1221 covered
    coverage branches 97.706 % (at least 90), 511 of 523 covered

Its figures, now ulrx10's rows of ``runs/signoff.csv`` (commit e51fff1): setup +14.9 ps, hold +10.0 ps,
106.6 mW, 87,138 cells, a die of 51,262 um2, 1,229.03 Msps, a turnaround of 16 cycles, 651,652 um of
wire. Memory in use on the machine peaked at about 29 GB, with a layout build from a fresh clone
beside it.

That build, ``make gds BLOCK=ulrx10`` in a fresh clone of commit f747761 on six CPUs (the flow's eight
threads), took 30 minutes from RTL to GDS and gave a synthesized netlist and a final DEF with the same
SHA-256 as layout 8's (``e15659bc0f2a17c6`` for the DEF).

The two mutants from all logic that the design's own bench misses are caught by the second bench:
number 14, which makes lane 3's ingress ignore its synchronized ``lane_rst_n`` (``!reset_levels[2]``
stuck at 0; caught by the run skew), and number 30,
bit 0 of stream 6's ``head_credit`` stuck at 1 in the reader (its run headhold). The design bench holds
twelve runs, the most that it may have, and neither run fits among them.
