Runs
====

Layout runs of the block, newest last. Slack is for ``core_clk`` in the ``func`` mode at the SS corner
(0.63 V, 100 C) with 5% OCV, the SRAMs' 10% derate and the setup and hold uncertainties in. Before the
clock tree the clocks are ideal, and every figure up to global routing rests on estimated wires. The
SRAM models are typical-only, so every figure that passes through a macro is an estimate.

``layout.png`` is written by ``make picture`` from ulrx's release 3.0 layout, and ``ulrx10_layout.png``
by ``make picture BLOCK=ulrx10`` from ulrx10's, both of the release run at commit fd3450a
(`release_3_0.rst`_). From the clock tree on,
setup is the worst over SS in both modes and hold the worst over SS and FF in both modes; routed
figures rest on extracted wires. The commit column names the commit that the run was made on and
whether the work tree held changes beyond it.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - commit
   * - first placement, RTL before design.json (77,417 cells)
     - placed
     - +17.7
     - 0
     - +3.9
     - 0.0996
     - not routed
     - 21,777 (54%)
     - not recorded
   * - ``make place``, design.json RTL (77,694 cells)
     - placed
     - -13.2
     - -13.2
     - +5.1
     - 0.0994
     - not routed
     - 21,880 (54%)
     - not recorded
   * - pin channels blocked during global placement (`pin_channels.rst`_)
     - placed
     - -85.6
     - -1,637.7
     - +5.8
     - 0.0994
     - not routed
     - 21,797 (54%)
     - not recorded
   * - pin channels as partial blockages
     - failed at legalization
     -
     -
     -
     -
     -
     -
     - not recorded
   * - pin channels left open, held by the floorplan check (`first_placement.rst`_)
     - placed
     - +26.5
     - 0
     - +6.2
     - 0.0994
     - not routed
     - 21,797 (54%)
     - not recorded
   * - ``make ci`` on a later RTL (76,746 cells)
     - placed
     - -9.7
     - -14.0
     - +5.3
     - 0.0986
     - not routed
     - 21,770 (54%)
     - not recorded
   * - clock tree and repair on the 77,139-cell placement, SS only (`first_placement.rst`_)
     - clock tree
     - +17.9
     - 0
     - +13.3
     - not routed
     - not routed
     - not measured
     - not recorded
   * - clock tree: LVT buffers, root mux at the core's centre, macro and root delays, scan_clk
       balanced in shift (`clock_trees.rst`_)
     - clock tree
     - +31.3
     - 0
     - +14.7
     - not routed
     - not routed
     - 21,920 (55%)
     - b9aa96f, changed
   * - global and detailed route, M2 to M7, ECO and fill, before port buffers (`first_route.rst`_)
     - final
     - +26.5
     - 0
     - +13.6
     - 0
     - 0 (router)
     - 22,103 (56%)
     - b9aa96f, changed
   * - port buffers; first whole sign-off: crossings and record fail (`signoff_runs.rst`_)
     - final
     - +24.2 (sign-off +30.5)
     - 0
     - +14.1 (sign-off +13.1)
     - 0
     - 0 (router and deck)
     - 21,989 (55%)
     - 9c5f776, changed
   * - no chain ends on a crossing's source; second whole sign-off, stopped at a slew fail
       (`signoff_runs.rst`_)
     - final
     - +32.9
     - 0
     - +13.6
     - 0
     - 0 (router)
     - 22,027 (55%)
     - 9c5f776, changed
   * - scan enable's tree repaired for slew; third whole sign-off (`signoff_runs.rst`_)
     - final
     - +34.1
     - 0
     - +13.4
     - 0
     - 0 (router)
     - 22,027 (55%)
     - 9c5f776, changed
   * - core tree centred and its skew bounded (`clock_trees.rst`_); release run, ``make signoff``
       from a clean checkout (`release_run.rst`_)
     - final
     - sign-off +27.5
     - 0
     - sign-off +12.9
     - 0
     - 0 (router and deck)
     - 22,087 (56%)
     - ef1e4d4, clean
   * - release 1.1: functional ECO on the routed 1.0 layout, first completed run (`eco_1_1.rst`_)
     - final
     - +3.6
     - 0
     - +11.9
     - 0
     - 0 (router)
     - 22,120 (56%)
     - 37718ec, changed
   * - release 1.1: ECO with setup repair of the new cells; sign-off's frozen, equiv, rtl, slack and
       routing checks pass (`eco_1_1.rst`_)
     - final
     - +15.8 (sign-off +27.4)
     - 0
     - +11.6 (sign-off +11.5)
     - 0
     - 0 (router)
     - 22,120 (56%)
     - 37718ec, changed
   * - first release 1.1 run, ``make signoff`` from a clean checkout: 1.0 rebuilt and signed off again,
       the ECO with escaped names, SIGNOFF PASS for both; status 1 on a test of an own check
       (`release_1_1.rst`_)
     - final
     - sign-off +27.4
     - 0
     - sign-off +13.2
     - 0
     - 0 (router and deck)
     - 22,120 (56%)
     - a45e0ff, clean
   * - release 1.1 run, ``make signoff`` from a clean checkout, with the second bench on the final
       netlists: the same layouts, SIGNOFF PASS for both, every own check passed, status 0
       (`release_1_1.rst`_)
     - final
     - sign-off +27.4
     - 0
     - sign-off +13.2
     - 0
     - 0 (router and deck)
     - 22,120 (56%)
     - 1f2ed2e, clean
   * - release 2.0, run 2: macro gates and 758 inferred bank gates, to routing; power 101.32 mW by the
       sign-off command's power check on the routed stage (`power_2_0.rst`_)
     - routed
     - +7.4 (estimate after global route)
     - not recorded
     - not recorded
     - 0
     - not checked
     - not recorded
     - 4184bf9, changed
   * - release 2.0, run 3: chains by clock leaf, banks that load in most cycles ungated (724 gates);
       fifteen sign-off checks passed before the run was stopped; five macro pins 9 to 12 ps late
     - final
     - passed (sign-off slack check)
     - 0
     - passed
     - 0
     - not checked
     - 21,269 (56.0%)
     - de59153, changed
   * - release 2.0 candidate: late macro gates moved one tree level up; ``make measure`` failed on the
       multiplier registers' margin (14.4 ps); fifteen sign-off checks passed before the run was stopped
     - final
     - passed (sign-off slack check)
     - 0
     - passed
     - 0
     - not checked
     - not recorded
     - 1adb6a3, clean
   * - release 2.0 candidate: core tree aimed 2 ps earlier; ``make measure`` passed; sign-off size,
       bench, slack, routing and exceptions passed (`power_2_0.rst`_)
     - final
     - sign-off +74.7
     - 0
     - sign-off +13.1
     - 0
     - 0 (router)
     - 21,251 (56.0%)
     - 3109e2a, clean
   * - release 2.0 candidate rebuilt on a new machine from 3534b83 (same layout: setup, hold, cells and
       wire length equal the record); ``--record`` run of size, placement, routing, slack,
       constrained, exceptions and bench passed: cell area 11,948.9, core 37,959.3, die 39,704.3 um2,
       67,074 timed endpoints, 21 exceptions on 284 endpoints
     - final
     - sign-off +74.7
     - 0
     - sign-off +13.1
     - 0
     - 0 (router)
     - not recorded
     - 3534b83, clean
   * - release 2.0 run: ``make signoff`` from a clean checkout; SIGNOFF PASS at the release bars (29
       checks, power 100.1 mW), every own check passed (`release_2_0.rst`_); same layout as 3109e2a
     - final
     - sign-off +74.7
     - 0
     - sign-off +13.1
     - 0
     - sign-off drc and lvs passed
     - 21,250.5 (56.0%)
     - 5924089, clean
   * - 2.1 layout 1: on-demand elastic reads, macro pins aimed 9 ps ahead, delay cells in hold repair,
       still at the 15 ps hold margin and an 8 ps gate gap; 2,365 hold buffers, SLVT 15.4%
       (`power_2_1.rst`_)
     - final
     - +74.0
     - 0
     - +14.6
     - 0
     - 0 (router)
     - 20,963 (55%)
     - 54ef8ab, changed
   * - 2.1 layout 2: pins in bit order, hold margin 9 ps, gate gap 4 ps; 1,940 hold buffers, SLVT 4.7%
     - final
     - +17.5
     - 0
     - +9.5
     - 0
     - 0 (router)
     - 20,916 (55%)
     - 1fda76c, clean
   * - 2.1 layout 3: threshold voltage recovery after each repair; 1,888 hold buffers, SLVT 2.0%;
       sign-off slack +10.7 and +11.5 ps; the die came out one grid step wider than 2.0's
     - final
     - +10.0
     - 0
     - +12.0
     - 0
     - 0 (router)
     - 20,896 (55%)
     - 969e6da, changed in comments only
   * - 2.1 layout 4: 2.0's outline kept; ``make measure`` failed, the tap store's read pin at 273.9 ps
       (13.9 ps from the window's bound); every other own check passed
     - final
     - +10.2
     - 0
     - +11.3
     - 0
     - 0 (router)
     - 20,885 (55%)
     - 3c1a7de, clean
   * - 2.1 candidate: macro candidates more than 1 ps early of their aim ranked last, core mean aimed at
       289 ps; macro pins 276.3 to 288.5 ps; 1,922 hold buffers, SLVT 2.1%; sign-off slack +15.7 and
       +11.4 ps; ``--record`` run of size, placement, routing, slack, constrained, exceptions and bench
       passed
     - final
     - sign-off +15.7
     - 0
     - sign-off +11.4
     - 0
     - 0 (router)
     - 20,909 (55.1%)
     - 52a116b, clean
   * - release 2.1 run: ``make signoff`` from a clean checkout; SIGNOFF PASS at the release bars (29
       checks, power 87.7 mW), every own check passed (`release_2_1.rst`_); same layout as the candidate
     - final
     - sign-off +15.7
     - 0
     - sign-off +11.4
     - 0
     - sign-off drc and lvs passed
     - 20,909 (55.1%)
     - c391816, clean
   * - 3.0 layout 1: the mended RTL before DR36 (75,670 cells placed), outline derived again at 53%;
       root at the core's centre, registers' mean 326.4 ps at the tree; a macro gate moved up three tree
       levels broke the clock slew limit (0.382 ns), the only electrical miss (`layouts_3_0.rst`_)
     - final
     - sign-off slack passed
     - 0
     - +9.8 (flow)
     - 0
     - 0 (router)
     - 22,090 (55.6%)
     - b3161b8, clean
   * - 3.0 layout 2: DR36's mend, macro gates put back a level where a move up made them later;
       ``make measure`` failed, registers' mean 332.5 ps routed
     - final
     - +18.2 (flow, before the ECO)
     - 0
     - +9.4 (flow)
     - 0
     - 0 (router)
     - 22,165 (55.8%)
     - 08a1aa6, documents changed
   * - 3.0 layout 3: root in the macro channel and the branch balance on; mean 287.7 ps routed, every
       group 15.2 ps or more inside the window, SLVT 2.4%; sign-off size, electrical and slack passed
     - final
     - sign-off +15.1
     - 0
     - sign-off +9.7
     - 0
     - 0 (router)
     - 21,958 (55.3%)
     - e3229b5, clean

ulrx10
------

Layout runs of the ten-stream block in ``build/ulrx10`` (`ulrx10_layout.rst`_), with the same
conventions. Sign-off figures come from ``signoff run --only slack,electrical,clocks`` with ulrx10's
limits.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - commit
   * - first synthesis and placement: 87,563 cells, core 279.07 x 177.12 um, middle 71.68 um at 61%
     - placed
     - +14.9
     - 0
     - -12.3 (ideal clocks)
     - 0.0987
     - not routed
     - 26,718 (54%)
     - 784cfc0, clean
   * - layout 1: one root delay buffer overshot, registers' mean 299.2 ps, ``make clock-trees`` failed
       (port registers 8.1 ps inside the window)
     - final
     - sign-off +12.4
     - 0
     - sign-off +8.3
     - 0
     - 0 (router)
     - 27,348 (55.3%)
     - 784cfc0, clean
   * - layouts 2 and 3: the root delay buffer could not be taken out (RSZ-0097, then ODB-0370)
     - failed at the tree
     -
     -
     -
     -
     -
     -
     - 784cfc0, flow/cts.tcl changed
   * - layout 4: buffer taken out, mean 281.7 ps estimated, about 13 ps short of the macro pins' margin;
       stopped
     - stopped at the tree
     -
     -
     -
     -
     -
     -
     - 784cfc0, flow/cts.tcl changed
   * - layout 5: tree root resized to BUFx6f, mean 291.0 ps routed, every group 16.7 ps or more inside
       the window, SLVT 1.9%, 2,176 hold buffers
     - final
     - sign-off +15.8
     - 0
     - sign-off +8.0
     - 0
     - 0 (router)
     - 27,170 (55.0%)
     - 8db80c8, clean
   * - layout 6: 3.0 RTL (87,160 cells); tree 10 ps late and branches 15 ps apart, ``make clock-trees``
       FAIL (port registers 0.5 ps inside the window)
     - final
     - not run
     -
     - not run
     - 0
     - 0 (router)
     - not recorded
     - 9da63b0, clean
   * - layout 7: branch balance before repair only; the repair undid it (multiplier registers over
       30.5 ps again); stopped after routing
     - routed
     -
     -
     -
     - 0
     - 0 (router)
     -
     - 2caea4b, clean
   * - layout 8: branch balance after repair too; mean 290.2 ps, every group 16.9 ps or more inside
       the window, SLVT 2.8%, 2,302 hold buffers
     - final
     - sign-off +14.9
     - 0
     - sign-off +10.0
     - 0
     - 0 (router)
     - 27,078 (55.0%)
     - 3a58836, clean
   * - 3.0 layout 1: the mended RTL before DR36, outline 289.01 x 183.60 um; mean 284.6 ps at the tree
     - final
     - +17.7 (flow, before the ECO)
     - 0
     - +10.7 (flow)
     - 0
     - 0 (router)
     - 28,171 (55.2%)
     - b3161b8, clean
   * - 3.0 layout 2: DR36's mend, outline 289.87 x 183.60 um; the tree builder's core tree 351 to 376 ps,
       registers' mean 305.1 ps after the balance; stopped after the tree
     - stopped after the tree
     -
     -
     -
     -
     -
     -
     - 913c5fd, clean
   * - 3.0 layout 3: the tree builder's skew limit at 48 ps; mean 287.8 ps routed, ``make measure``
       failed (lane 2's tail-word registers at 273.8 ps, 13.8 ps inside the window)
     - final
     - +21.9 (flow, before the ECO)
     - 0
     - +10.3 (flow)
     - 0
     - 0 (router)
     - 28,255 (55.2%)
     - e3229b5, clean
   * - 3.0 layout 4: the tree aimed 3 ps later; mean 291.9 ps routed, every group 16.4 ps or more inside
       the window, SLVT 1.6%; sign-off size and slack passed, electrical missed one pin (scan_clk at
       lane 3's clock mux, 0.3315 ns against 0.32 ns)
     - final
     - sign-off +14.7
     - 0
     - sign-off +9.8
     - 0
     - 0 (router)
     - 28,159 (55.0%)
     - e879a1c, whose settings were committed as the run started
   * - release 3.0, ulrx: the RTL of 85aee73 with the trim stage, six threshold-voltage swaps; registers'
       mean 289.3 ps, every window group 18.3 ps or more inside; SIGNOFF PASS (`release_3_0.rst`_)
     - final
     - sign-off +10.3
     - 0
     - sign-off +9.1
     - 0
     - 0 (router)
     - 21,976 (55.1%)
     - fd3450a, clean (the same final DEF at 2b12f05)
   * - release 3.0, ulrx10: as ulrx, one swap; registers' mean 290.5 ps, every window group 19.0 ps or
       more inside; SIGNOFF PASS (`release_3_0.rst`_)
     - final
     - sign-off +14.4
     - 0
     - sign-off +10.6
     - 0
     - 0 (router)
     - 28,247 (55.0%)
     - fd3450a, clean (the same final DEF at 2b12f05)

Continuous integration
----------------------

``.ci/run`` on a fresh clone with an empty HOME, which runs ``make test``: both blocks side by side,
ulrx on CPUs 8 to 14 and ulrx10 on CPUs 0 to 7, with coverage and mutants on ulrx10 alone (DR29). The
first two runs shared the machine with ulrx10 layouts on eight threads and six gate simulations; the
third had it to itself. The aim is 20 minutes.

=========  ============================================================================  ========
commit     result                                                                        time
=========  ============================================================================  ========
9da63b0    failed: ulrx10's scan shift trace ended at a ring macro's ``ce_in`` on        21.5 min
           chains 5 and 15 (the model parser's fault, fixed in bbca6f6)
3a58836    passed, exit 0                                                                25.4 min
d18c46f    passed, exit 0, with nothing else running on the machine                      22.8 min
f9b5af9    passed, exit 0, with nothing else running on the machine                      20.5 min
8d95350    failed: the sign-off command's mutant check, downflag fails on the RTL as     12.3 min
           its synthesis reads it with no mutant on; ulrx's part passed, ulrx10's
           stopped there; ulrx10's layout checks shared the machine
eb11316    passed, exit 0, as the landing of that commit reported it                     33.0 min
4c03f26    no failure in its log (exit code not kept), with the machine to itself        33.0 min
6318fc5    passed, as the landing of that commit reported it (2,011 s)                   33.5 min
5f5f4b2    passed, exit 0, with the machine to itself, stop-start-fails in both blocks   14.3 min
=========  ============================================================================  ========

Release runs of 3.0
-------------------

=========  ==========================================================================  =========
commit     result                                                                      time
=========  ==========================================================================  =========
e51fff1    failed: sign-off command PASS at the release bars, own netlist runs          111 min
           stopped on the missing delay table (fixed in a58acc8),
           `release_3_0_attempt.rst`_
14ba654    stopped by hand after both layouts missed the 15 ps insertion margin          62 min
           (make measure); ulrx's sign-off checks up to power had passed,
           `release_3_0_attempt.rst`_
85aee73    ulrx: sign-off command failed goals (die 41,699 um2, locked 41,501) and      ulrx 126
           record (2.1's figures), 27 checks passed; own checks: measure failed         min
           (13.7 ps margin) and the second bench's netlist runs timed out at 900 s;
           ulrx10's part: `release_3_0_attempt.rst`_
2b12f05    both blocks SIGNOFF PASS at the release bars; own checks: lateclock and      77 min
           latelock of the second bench failed on both final netlists from unknown
           register values (LANE_STATUS Xxx), every other check passed; fixed in
           fd3450a, `release_3_0.rst`_
fd3450a    release 3.0: both blocks SIGNOFF PASS, every own check passed,               133 min
           `release_3_0.rst`_
=========  ==========================================================================  =========

.. _power_2_0.rst: power_2_0.rst
.. _release_3_0_attempt.rst: release_3_0_attempt.rst
.. _release_3_0.rst: release_3_0.rst
.. _release_2_1.rst: release_2_1.rst
.. _power_2_1.rst: power_2_1.rst
.. _release_2_0.rst: release_2_0.rst
.. _eco_1_1.rst: eco_1_1.rst
.. _release_1_1.rst: release_1_1.rst
.. _pin_channels.rst: pin_channels.rst
.. _clock_trees.rst: clock_trees.rst
.. _first_route.rst: first_route.rst
.. _signoff_runs.rst: signoff_runs.rst
.. _first_placement.rst: first_placement.rst
.. _release_run.rst: release_run.rst
.. _ulrx10_layout.rst: ulrx10_layout.rst
.. _layouts_3_0.rst: layouts_3_0.rst
