Whole sign-off runs
===================

Both runs are ``signoff run signoff/ulrx.toml -j 8`` on the frozen RTL, from the project's root,
with the layout of ``make gds``: the routed DEF, its netlist and the merged GDS in ``build/flow``.

First run
---------

Commit 9c5f776 with the layout flow of this work uncommitted; the layout with port buffers
(`first_route.rst`_). 27 checks passed in 50 minutes; two failed::

    FAIL  crossings    7 of 8 items passed, 320 s
            fail synchroniser/g_lane*.u_ingress.write_gray*: g_lane[3].u_ingress.ready reaches scan_out[3], which is no flip-flop
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ulrx: run once with --record, and commit it
    figures: ... setup_slack_ns=0.030509 hold_slack_ns=0.013124 ... power_mw=148.69 ...
    SIGNOFF FAIL ulrx (not signed off): 27 passed; failed: crossings, record

Slack (36 items: setup, hold and the other checks in both modes at SS, TT and FF), clocks, electrical,
routing, DRC, LVS, IR drop, power, equivalence, the RTL check and the gate-level bench passed.

Lane 3's scan chain ended on ``g_lane[3].u_ingress.ready``, the lane's ready level that the core
synchronizes. Its output then drove ``scan_out[3]`` beside the synchronizer's first stage, which the
synchronizer scheme does not allow. The chain order in ``flow/scan.tcl`` now ends no chain on a
register that another domain synchronizes (the Gray pointers, the ready levels and the core's reset
requests): the nearest other register of the chain moves to its end. The missing record is written
by the second run, with ``--record``.

Second run
----------

The layout with the new chain order, started with ``--record``. Crossings passed (8 of 8), as did
every check up to slack, and electrical failed::

    FAIL  electrical   11 of 13 items passed, 859 s
            fail slew/func/SS: 23 pins over; worst rebuffer629/A 0.3456 ns (at most 0.32), rebuffer4670/A 0.3456 ns (at most 0.32)
            fail slew/shift/SS: 23 pins over; worst rebuffer629/A 0.3456 ns (at most 0.32), rebuffer4670/A 0.3456 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 864 s

The 23 pins are the loads of two inverters in the scan enable's buffer tree (``rebuffer619``, an
INVx1 with eleven loads, and ``rebuffer4830``). Scan enable is constant in both modes, so the layout
tool's repair and its reports pass over that tree's slew, while sign-off judges it. With the case
analysis on ``scan_en`` and ``scan_mode`` lifted, the layout tool saw the same 23 pins (354 ps on its
extraction) and ``repair_design`` cleared them by resizing three cells. The run was stopped there, to
start the next layout. ``flow/route.tcl`` now repairs slew and capacitance on the global routes with
that case analysis lifted and a tenth of each slew limit in hand, and ``flow/eco.tcl`` repairs any
limit that is still broken on the extracted wires the same way.

Third run
---------

The final layout (scan enable's tree repaired), started with ``--record``, with the crossing entries
of ``signoff/ulrx.toml`` as they stood in the work tree (the lane chains' scan output entry first).
Every check passed in 45 minutes::

    PASS  crossings    8 of 8 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 718 s
    PASS  electrical   13 of 13 items passed, 1021 s
    PASS  slack        36 of 36 items passed, 1026 s
    PASS  routing      5 of 5 items passed, 2194 s
    PASS  ir           2 of 2 items passed, 2354 s
    PASS  drc          3 of 3 items passed
    PASS  clocks       22 of 22 items passed, 2673 s
    PASS  sdc          27 of 27 items passed, 2674 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... core_area_um2=39713 cell_area_um2=12722 wire_length_um=5.0157e+05 power_mw=149.12
             period_ns=0.941 setup_slack_ns=0.040279 hold_slack_ns=0.012825 ...
    SIGNOFF PASS ulrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is written by this run (``signoff run signoff/ulrx.toml --record``). The
project's own measurements on the same DEF pass: utilization 55.5% (53.4% at the start), SLVT 6.7%
of cells, core insertion 264.7 to 299.9 ps with a mean of 283.9 ps, lane trees' skew at most 14.5 ps,
Gray buses at most 240.9 ps with at most 17.3 ps between bits (`first_route.rst`_). The scan shift
through all 16 chains of ``final.v`` and the four-state X check pass.

Not run here: ``make signoff`` as one command from a clean checkout. Its parts were run one by one
on this build (``make gds``, the sign-off command, ``make measure``, ``make measure-fails``,
``make scan-shift SCAN_NETLIST=build/flow/final.v``, ``make xcheck``).

.. _first_route.rst: first_route.rst

Record and release runs
-----------------------

After the core tree was centred and its skew bounded (`clock_trees.rst`_), a whole run with
``--record`` on a clean clone of 91240ca wrote ``runs/signoff.csv`` again: SIGNOFF PASS, 27 checks
passed, with lock not applicable because that clone did not lie beside the specification's lock. The
figures moved on purpose (setup slack +40.3 to +27.5 ps, cell area 12,722 to 12,783 um2, exceptions
23 to 21).

The release run, ``make signoff`` from a clean checkout of ef1e4d4 with the same layout, compared its
figures with that record and passed every check at the release bars (`release_run.rst`_).

.. _clock_trees.rst: clock_trees.rst
.. _release_run.rst: release_run.rst

Release 1.1 record
------------------

The ECO layout of release 1.1 has a configuration of its own, ``signoff/ulrx_eco.toml``, whose rows in
``runs/signoff.csv`` carry its name. A partial run with ``--record`` on the ECO layout at faa49e3 wrote
them: ``--only frozen,bench,size,placement,routing,slack,power,sdc,constrained,exceptions``, the checks
whose figures the record holds. All ten passed::

    PASS  frozen       6 of 6 items passed, 370 s
            note: placement: frozen.except allows 137 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  power        8 of 8 items passed, 879 s
    PASS  slack        36 of 36 items passed, 949 s
    PASS  sdc          27 of 27 items passed, 2796 s
    figures: ... synth_cells=74537 cell_area_um2=12815 wire_length_um=5.0981e+05 power_mw=149.02
             setup_slack_ns=0.027446 hold_slack_ns=0.01317 timed_endpoints=65618 ...

Against the 1.0 record, the ECO layout has 31 fewer synthesized cells (the patched netlist's own count),
32 um2 more cell area, 5,241 um more wire, 32 more timed endpoints and the same exceptions. Setup
slack is 0.02 ps lower and hold slack 0.2 ps higher.
