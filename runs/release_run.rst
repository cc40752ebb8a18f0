Release run
===========

Release 1.0 rests on one run of ``make signoff`` at commit ef1e4d4. The repository was cloned afresh
into a folder beside the specification's lock, with ``build/`` linked to a new, empty folder, and
nothing was built before the run. The sign-off command ran with its release bars (``--release``), under
which nothing may be pending. The run gave SIGNOFF PASS, and every check of the project's own passed,
so the target ended with status 0. It took 80 minutes on eight threads.

Stages
------

Each part prints its start (UTC) in the run's output.

==============================================  ========  ==========
part                                            start     minutes
==============================================  ========  ==========
synthesis                                       14:52:35  0.4
floorplan, pins, grid, scan flops               14:52:57  0.1
placement and scan chains                       14:53:04  0.6
clock trees and timing repair                   14:53:38  3.1
global and detailed routing                     14:56:44  1.8
ECO on the routed database                      14:58:33  1.4
GDS merge                                       14:59:54  2.7
sign-off command, ``--release``                 15:02:37  62.9
measurements of the routed block                16:05:32  3.1
measurements' failing cases                     16:08:38  0.1
scan shift through the final netlist            16:08:40  0.1
X check on the RTL                              16:08:46  0.1
X check on the final netlist, and its bad case  16:08:48  0.4
deskew probe, fifteen runs, and failing cases   16:09:12  0.5
hand-off views, three corners, two modes        16:09:40  1.7
views read back, and the bad model              16:11:21  1.3
end, status 0                                   16:12:38
==============================================  ========  ==========

The layout equals the one that wrote ``runs/signoff.csv`` (a whole run with ``--record`` on a clean
clone of 91240ca, whose layout scripts, constraints and RTL are those of ef1e4d4): the synthesized
netlist and the final DEF have the same SHA-256 (4f652926 and f8778fc6).

Sign-off command
----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        20 of 20 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  crossings    8 of 8 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  lvs          7 of 7 items passed, 810 s
    PASS  electrical   13 of 13 items passed, 1374 s
    PASS  slack        36 of 36 items passed, 1382 s
    PASS  rtl          7 of 7 items passed, 1714 s
            note: not a full proof: 836 of 48949 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1826 s
    PASS  ir           2 of 2 items passed, 2412 s
    PASS  drc          3 of 3 items passed, 2614 s
    PASS  mutants      2 of 2 items passed, 2657 s
    PASS  clocks       22 of 22 items passed, 3747 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=41501 core_area_um2=39713 cell_area_um2=12783 wire_length_um=5.0457e+05
             power_mw=148.99 period_ns=0.941 setup_slack_ns=0.027465 hold_slack_ns=0.012949 ...
    SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack by mode and corner, in ps:

======  ==========  =========  ===========  ==========
corner  func setup  func hold  shift setup  shift hold
======  ==========  =========  ===========  ==========
SS      +27.5       +34.0      +6,351.7     +33.9
TT      +217.3      +22.1      +6,555.5     +22.1
FF      +277.7      +12.9      +6,667.5     +12.9
======  ==========  =========  ===========  ==========

Power on the workload run at TT is 149.0 mW: 107.0 mW in the macros by their typical-only Liberty
views, 22.6 mW in registers, 10.4 mW in logic, 9.0 mW in the clock trees and 2.5 mW of leakage. The
static IR drop is 2.30% (16.1 mV), worst beside lane 1's elastic buffer, with ideal supplies at the
block's 12 M9 pin shapes of each rail.

Own checks
----------

=========================================  ============================================================
check                                      result
=========================================  ============================================================
utilization                                53.4% at the start, 55.6% routed
SLVT share                                 4.1% of cells (3,432 of 84,327)
core_clk insertion at SS                   macro pins 286.6-298.8 ps, multiplier registers
                                           283.6-298.5 ps, port registers 286.0-298.5 ps, all sinks
                                           282.3-298.8 ps; 21.2 ps to the nearer bound; registers'
                                           mean 288.8 ps
lane trees at SS                           skew 1.3 to 5.7 ps
Gray buses                                 at most 208.4 ps (lane 1), skew at most 6.9 ps
measurements' bad cases                    each fails as expected
scan shift, final netlist                  16 chains (four of 57 on the lane clocks, twelve of 1,292
                                           or 1,293 on the core clock), 15,740 flops, all pass
X check, RTL                               three seeds pass
X check, final netlist                     96 cell types modelled, three seeds pass; the netlist
                                           with out_valid's reset inputs open fails
deskew probe                               every release within its bound in all fifteen runs;
                                           worst release 18.975 ns after the last marker, against
                                           22.86 ns; the tightened bound and the shifted enable fail
hand-off views                             written at SS, TT and FF, both modes
views read back                            model against block within 0.8 ps on every judged port;
                                           the model with out_valid 30 ps late fails
=========================================  ============================================================

Against the third whole sign-off run, on the layout before this one:

=======================================  ==============  ==============
figure                                   third run       release run
=======================================  ==============  ==============
setup slack (sign-off)                   +40.3 ps        +27.5 ps
hold slack (sign-off)                    +12.8 ps        +12.9 ps
core_clk, nearer bound of the window     4.7 ps          21.2 ps
core_clk registers' mean                 283.7 ps        288.8 ps
core_clk spread, all sinks               35.3 ps         16.5 ps
worst lane tree skew                     14.5 ps         5.7 ps
Gray buses, worst delay and skew         240.9, 17.3 ps  208.4, 6.9 ps
SLVT share                               6.7%            4.1%
power                                    149.1 mW        149.0 mW
=======================================  ==============  ==============

Setup slack fell by 12.8 ps between the two layouts. The tree no longer has skew on purpose
(`clock_trees.rst`_), and the register port's read-data bound changed placement and repair too; the
share of each was not measured.

What it closes
--------------

=============================================  ==============================================================
item                                           closed by
=============================================  ==============================================================
sign-off from a clean checkout at one commit   this run
insertion window margin at SS                  this run's ``make measure`` (``insertion_delay.rpt``), with
                                               TT and FF for information
CI from an empty build folder                  ``.ci/run`` makes a new folder for each run; a clean clone
                                               passed ``.ci/run`` in 14 minutes with HOME empty
deskew latency in a committed run              ``make deskew`` in this run: an assertion at every release
                                               and the FIGURE line of each run
directed runs for the verification gaps        ``laneerror``, ``rejoin`` and ``integwrite`` in
                                               ``make deskew`` in this run
four-state check on the final netlist          ``make xcheck-netlist`` and its bad case in this run
plan at its real size                          the plan's Size and Floorplan sections
=============================================  ==============================================================

Left out or unchecked
---------------------

- The three new runs and the deskew probe are outside the sign-off command's bench check, which allows
  twelve runs and no reference inside the design. They run in ``make deskew`` here, and in the sign-off
  command's second bench for coverage and mutants, which does not count at a release.
- Every figure through an SRAM rests on typical-only views. IR drop is taken with ideal supplies at the
  M9 pins. DRC ran on 89 of the die's 442 windows, as the sign-off command draws them.
- Four mutants survive, the same four as before (``doc/verification.rst``).
- The latest macro clock pin (298.8 ps) lies 0.3 ps after the latest register (298.5 ps).

.. _clock_trees.rst: clock_trees.rst
