Release 1.1 run
===============

Release 1.1 rests on one run of ``make signoff`` at commit 1f2ed2e. The repository was cloned afresh
into a folder beside the specification's lock, with ``build/`` linked to a new, empty folder, and
nothing was built before the run. The run rebuilt release 1.0, held it to the release record, applied
the 1.1 ECO to its routed database, and ran the sign-off command at its release bars (``--release``,
nothing pending) and the project's own checks on each layout. It took 130 minutes on eight threads and
ended with status 0.

The sign-off command gave SIGNOFF PASS at the release bars for both configurations, and every own check
on both layouts passed, the ECO's checks on bad inputs included.

An earlier release run at a45e0ff gave the same figures and the same ECO layout, but ended with status
1: its test of the cone search on a bad input expected one of the search's two failure messages, and
which one the solver gives depends on timing. Commit 18462af lets the test accept either. Commit
1f2ed2e added the second bench's runs on the final netlist (``make extra-netlist``) and the 1.1
underflow run on the 1.0 final netlist (``make extra-netlist-fails``) to the run.

Stages
------

Each part prints its start (UTC) in the run's output.

===============================================  ========  ==========
part                                             start     minutes
===============================================  ========  ==========
1.0: synthesis                                   22:46:19  0.3
1.0: floorplan, pins, grid, scan flops           22:46:39  0.1
1.0: placement and scan chains                   22:46:46  0.6
1.0: clock trees and timing repair               22:47:22  2.9
1.0: global and detailed routing                 22:50:17  1.6
1.0: ECO stage on the routed database            22:51:55  0.8
1.0: GDS merge                                   22:52:46  2.0
1.0 against the release record's SHA-256         22:54:47  0.0
1.1: patched copy and its synthesis              22:54:48  0.3
1.1: cone search                                 22:55:08  0.4
1.1: functional ECO on the routed 1.0 database   22:55:34  1.4
1.1: exception list against the committed one    22:56:55  0.1
1.1: GDS merge                                   22:56:59  1.8
sign-off command on 1.0, ``--release``           22:58:48  52.2
own checks on 1.0                                23:51:00  8.2
sign-off command on 1.1, ``--release``           23:59:15  46.6
own checks on 1.1                                00:45:54  10.3
ECO's checks on bad inputs                       00:56:11  0.5
end, status 0                                    00:56:39
===============================================  ========  ==========

The 1.0 rebuild met the release record::

    build/flow/synth/synth.v: OK
    build/flow/final.def: OK

The ECO layout equals the one that wrote the 1.1 rows of ``runs/signoff.csv``: its final DEF has the
same SHA-256 (160b2632).

Sign-off command on 1.0
-----------------------

::

    PASS  bench        20 of 20 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  lvs          7 of 7 items passed, 664 s
    PASS  slack        36 of 36 items passed, 1001 s
    PASS  rtl          7 of 7 items passed, 1241 s
    PASS  ir           2 of 2 items passed, 1713 s
    PASS  gatesim      24 of 24 items passed, 1848 s
    PASS  drc          3 of 3 items passed, 2300 s
    PASS  mutants      2 of 2 items passed, 2392 s
    PASS  clocks       22 of 22 items passed, 3109 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of the 1.0 release run (`release_run.rst`_).

Sign-off command on 1.1
-----------------------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        20 of 20 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 452 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  frozen       6 of 6 items passed, 538 s
            note: placement: frozen.except allows 137 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  lvs          7 of 7 items passed, 852 s
    PASS  slack        36 of 36 items passed, 1014 s
    PASS  rtl          7 of 7 items passed, 1362 s
            note: not a full proof: 836 of 48973 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  ir           2 of 2 items passed, 2341 s
    PASS  drc          3 of 3 items passed, 2694 s
    PASS  mutants      2 of 2 items passed, 2709 s
    PASS  clocks       22 of 22 items passed, 2766 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=74537 die_area_um2=41501 core_area_um2=39713 cell_area_um2=12815
             power_mw=149.02 setup_slack_ns=0.027446 hold_slack_ns=0.01317 ...
             cells_added=457 cells_removed=137 cells_resized=0 cells_moved=0 nets_rerouted=1120
    SIGNOFF PASS ulrx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals: 983.23 Msps (at least 983), die 41,501 um2 (at most 41,501), 457 cells added (at most 914)
and 1,120 nets rerouted (at most 1,616).

Slack by mode and corner, in ps, with release 1.0's in brackets where it differs:

======  ================  =============  ====================  =============
corner  func setup        func hold      shift setup           shift hold
======  ================  =============  ====================  =============
SS      +27.4 (+27.5)     +34.0          +6,352.1 (+6,351.7)   +34.0 (+33.9)
TT      +217.0 (+217.3)   +22.1          +6,555.5              +22.1
FF      +277.3 (+277.7)   +13.2 (+12.9)  +6,668.0 (+6,667.5)   +13.2 (+12.9)
======  ================  =============  ====================  =============

Power on the workload run at TT is 149.0 mW, 107.0 mW of it in the macros by their typical-only views.
The static IR drop is 2.30% (16.1 mV), with ideal supplies at the M9 pins. Coverage is 99.5% of lines
and 97.9% of branches, and 29 of 30 mutants and 17 of 20 in control logic are caught, as in 1.0.

Own checks
----------

On the ECO layout, with the patched RTL and bench:

=========================================  ============================================================
check                                      result
=========================================  ============================================================
utilization                                53.4% at the start, 55.7% routed
SLVT share                                 4.1% of cells
core_clk insertion at SS                   macro pins 286.7-298.9 ps, multiplier registers
                                           283.9-298.6 ps, port registers 286.0-298.5 ps; 21.1 ps to
                                           the nearer bound; registers' mean 289.1 ps
lane trees at SS                           skew 1.3 to 5.7 ps
Gray buses                                 at most 209.8 ps (lane 1), skew at most 8.3 ps
scan shift, final netlist                  16 chains, 15,748 flops, all pass (chains 7 and 8 hold
                                           1,296 and 1,297)
X check, RTL and final netlist             three seeds pass each; the netlist with out_valid's reset
                                           inputs open fails
deskew probe                               every release within its bound in all sixteen runs; worst
                                           18.975 ns against 22.86 ns; the tightened bound and the
                                           shifted enable fail, without a pass line
second bench on the final netlist          laneerror, rejoin, integwrite and underflow pass from
                                           seeds 1, 2 and 3 each
hand-off views                             written at SS, TT and FF, both modes, into
                                           ``build/eco/views``
views read back                            model against block within 0.8 ps at SS and 0.5 ps at TT
                                           and FF; the model with out_valid 30 ps late fails
1.1 bench on the 1.0 RTL                   underflow and corereset fail on the ID revision, underflow
                                           with revision 01 fails on the lost write, none with a pass
                                           line
1.1 underflow run on the 1.0 netlist       with revision 01, fails on the lost write (``ERROR`` reads
                                           00000001 for 10000000), without a pass line
ECO's checks on bad inputs                 a wrong record hash, a short exception list and the cone
                                           search with 1 ms a query fail
=========================================  ============================================================

On the 1.0 layout every own check passed with the figures of the 1.0 release run: utilization 55.6%,
SLVT 4.1%, insertion 286.6-298.8 ps at the macro pins, Gray buses at most 208.4 ps, scan shift through
15,740 flops, fifteen deskew runs with a worst release of 18.975 ns, the second bench's laneerror,
rejoin and integwrite on the final netlist from three seeds each, and the views within 0.8 ps.

The reports ``insertion_delay.rpt``, ``gray_buses.rpt`` and ``views_check.rpt`` in ``runs/`` are this
run's, from the ECO layout.

.. _release_run.rst: release_run.rst
