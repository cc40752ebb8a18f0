Release 3.0, first attempt
==========================

One run of ``make signoff`` at commit e51fff1, from a fresh clone with ``build/`` linked to a new, empty
folder. It ended with status 1 after 111 minutes (14:49:55 to 16:41:15 UTC), so release 3.0 is not
declared on it.

=============================================  ========  ====================================
part                                           start     result
=============================================  ========  ====================================
ulrx against release 2.1 (SHA-256)             14:49:57  netlist and final DEF OK
ulrx10 synthesis to GDS                        14:59:49  final DEF e15659bc0f2a17c6, as layout 8
sign-off command, ``--release``                15:28:08  SIGNOFF PASS, 29 checks, 72 minutes
own checks beside it                           15:28:08  nine failed (below), the rest passed
DRC seeds 2, 3 and 4 beside it                 15:28:08  stopped by hand at about 15:52
power breakdown and its bad case               16:41:02  passed
=============================================  ========  ====================================

The sign-off command's last lines::

    PASS  gatesim      24 of 24 items passed, 3560 s
    PASS  mutants      2 of 2 items passed, 4318 s
    PASS  drc          3 of 3 items passed, 4328 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ulrx10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the record of the whole run on layout 8 (setup +14.9 ps, hold +10.0 ps, 106.6 mW,
87,138 cells, a die of 51,262 um2, 1,229 Msps, a turnaround of 16 cycles).

Why it failed
-------------

Every own netlist run of ulrx10 failed at its start with ``netlist delays: FAIL: signoff/ulrx10.toml
gives no [sim] delay_ps``: ``scan-shift``, ``xcheck-netlist``, ``extra-netlist`` and ``design-netlist``
with their bad cases. Those runs took the flops' delay table from the block's own sign-off
configuration, and commit ab9c9db had taken it out of ulrx10's; the checks failed, as a check that
cannot run must, instead of running without the delay. The whole sign-off run before the release ran the
sign-off command alone, not the own checks, so it did not show this. The DRC seeds, started beside the
command, were stopped by hand about 24 minutes in to free cores for the fix's checks, so they failed too
and their time beside the command is not known.

Commit a58acc8 takes the table from ``signoff/ulrx.toml`` for both blocks' own netlist runs. On the
same layout (layout 8, identical DEF) at that commit ``make scan-shift scan-shift-fails xcheck-netlist
xcheck-netlist-fails`` and ``make extra-netlist extra-netlist-fails design-netlist
design-netlist-fails`` passed with ``BLOCK=ulrx10``: every chain shifted, the design bench's twelve runs
passed from three seeds on both netlists, and each bad case failed as it must. ``make signoff`` has not
run again since.

Second attempt
--------------

One run of ``make signoff`` at commit 14ba654, from a fresh clone with ``build/`` linked to a new, empty
folder, started at 14:31:38 UTC. Both layouts reached GDS by 15:04 (ulrx final DEF fc307f382845a6a3,
ulrx10 706b71ac99614ce6, SHA-256), and ulrx's sign-off part began. We stopped the run by hand at 15:33,
before ulrx10's sign-off part, since ``make measure`` had failed on both layouts (ulrx's as an own check
of the run, ulrx10's run by hand on the run's layout)::

    ulrx   FAIL core_clk multiplier sinks margin 8.3 ps, under 15 ps to the 260 to 320 ps window (worst u_canceller.g_lane[0].u_lane.accumulator_imag[20]$_DFFE_PP_/CLK at 311.7 ps)
    ulrx   FAIL core_clk port sinks margin 4.4 ps, under 15 ps to the 260 to 320 ps window (worst u_deskew.head_word[1]$_DFF_P_/CLK at 315.6 ps)
    ulrx10 FAIL core_clk multiplier sinks margin 13.2 ps, under 15 ps to the 260 to 320 ps window (worst g_engine[2].u_engine.u_multiply.i_sine_high[10]$_DFF_P_/CLK at 306.8 ps)
    ulrx10 FAIL core_clk port sinks margin 13.4 ps, under 15 ps to the 260 to 320 ps window (worst u_output.skid_data[57]$_DFFE_PP_/CLK at 306.6 ps)

Until the stop, ulrx's sign-off command had passed lock, size, design, structure, bench, placement,
coverage, equiv, crossings, grid, lvs, electrical, parasitics, slack, corners and power, and the own
checks measure-fails, scan-clock, scan-shift, the X checks, deskew, ready-late and power-up, each with its
bad case, had passed. The command's clocks, routing, IR, macros, DRC, mutant and gate simulation checks,
the other own checks and the DRC seeds did not finish, and ulrx10 was not checked beyond ``make measure``
(registers' mean 295.8 ps, skew 37.0 ps, Gray buses and SLVT share passed, 53.5% starting utilization).

Causes:

- ulrx: with a skew limit of 20 ps the tree builder kept 46 ps back for routing and built the core tree
  at 349.4 to 369.8 ps (depth 8 to 9), where the third layout's was 291.3 to 313.8 ps. The branch balance
  took every buffer to its fastest size and reached a registers' mean of 304.8 ps against its aim of
  285 ps, and the routed mean was 301.6 ps. The builder reported that a limit of about 56 ps leaves room.
- ulrx10: the tree met its aim at placement (287.9 ps after the balance and repair), but routing moved
  the registers' mean by 7.9 ps to 295.8 ps, where the fourth layout had moved by 4.5 ps. The multiplier
  and port registers, 26 and 23 ps wide, sit late of the mean and reached 306.8 ps.

Commit 5774292 gives ulrx a skew limit of 56 ps and ulrx10 a routing allowance of 6.2 ps, the mean of the
two shifts seen. The scan-clock change of commit 341cbd7 held in both layouts: the electrical check of
ulrx passed, 13 of 13.

Third attempt
-------------

One run of ``make signoff`` at commit 85aee73 (the stop mend of DR48 and the bench run stopstart on the
RTL of the second attempt), from a fresh clone with ``build/`` linked to a new, empty folder, started at
19:33:47 UTC. A run at commit 5390c90 had been started at 19:21 and was stopped by hand in its tree
stage, to take the bench run stopstart into the checkout. Both layouts reached GDS by 20:08.

ulrx's part ended at 21:39 with status 1. The sign-off command, ``--release``, passed 27 checks
(mutants, coverage, gate simulation, DRC, LVS, IR, macros, clocks, slack and power among them) and
failed two::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 41699 (at most 41501)
    FAIL  record       11 of 18 items passed, 0 s
            fail cell_area_um2: 12670, recorded as 11608 (within 232)
            fail synth_cells: 70375, recorded as 63724 (within 1.27e+03)
    SIGNOFF FAIL ulrx (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +10.3 ps, hold +9.1 ps, 87.4 mW at TT (2.49 mW leakage), a die of 254.02 x 164.16 um,
98.0% of lines and 96.2% of branches covered and 90.0% of mutants caught in all and in control logic.
Of the own checks, two failed and the rest passed, each bad case included (29 bench runs with the deskew
probe, worst release 18.981 ns; the design bench's 12 runs on both netlists from three seeds)::

    FAIL core_clk multiplier sinks margin 13.7 ps, under 15 ps to the 260 to 320 ps window (worst u_canceller.g_lane[1].u_lane.accumulator_real[27]$_DFFE_PP_/CLK at 273.7 ps)
    netlist bench: FAIL: underflow from seed 3 ran past the time limit of 900 s for all runs

Causes and what followed:

- Die: at R7's 1.6:1 and 53% the 3.0 cells (12,033 um2 at the scan twins' area) give 254.02 x 164.16 um.
  The locked ceiling of 41,501 um2 is release 1.1's die under the same rule, so it misstates the rule for
  3.0. Commit e426e6f lists it in ``signoff/pending``; that leaves ulrx at SIGNOFF OPEN at best until the
  limit follows the rule.
- Record: ``runs/signoff.csv`` held release 2.1's figures. Commit e426e6f takes ulrx's from this run.
- Insertion: on the flow's extraction the routed core tree stood 7.5 ps early of the window's centre in
  both blocks, and ulrx's multiplier registers spread over 31 ps (one clock gate's twelve accumulator
  registers early, three leaf buffers' late), more than the 30 ps that the margins leave. ``make
  measure`` read the sinks 5 to 7 ps later than the flow, since its session guessed every layer's
  resistance from its size (a warning in its log) where the flow sources the kit's values; the sign-off
  command's figure ``clock_arrival_core_clk_func_SS_ns``, 283.5 ps, lies near the flow's registers' mean
  of 282.4 ps, and 4 ps from make measure's 287.6 ps. Commit 7df7a28 adds the trim stage, which swaps threshold voltages of leaves and
  of the root to centre the window's sinks, and has make measure source the kit's resistances.
- Second bench on the final netlist: 12 of its 51 runs (17 runs from three seeds, stopstart among them)
  finished within the default 900 s, with the machine loaded beyond its cores by layout work beside the
  run. Commit e426e6f gives ulrx 5,400 s.

On the routed databases of this run, the trim and ECO stages of commit 7df7a28 and make measure gave
(ulrx six swaps, ulrx10 one)::

    ulrx    macro 278.7 to 283.7 ps, multiplier 278.7 to 301.7 ps, port 283.3 to 299.7 ps; mean 289.3 ps; clock trees: PASS
    ulrx10  macro 279.0 to 288.6 ps, multiplier 280.1 to 298.8 ps, port 283.4 to 296.8 ps; mean 290.5 ps; clock trees: PASS

On ulrx's trimmed layout, ``signoff run signoff/ulrx.toml --only slack,electrical,clocks,corners,sdc``
passed all five (setup +10.3 ps, hold +9.1 ps, as before the trim)::

    PASS  electrical   13 of 13 items passed, 1542 s
    PASS  slack        36 of 36 items passed, 1556 s
    PASS  corners      11 of 11 items passed, 1558 s
    PASS  clocks       22 of 22 items passed, 3848 s
    PASS  sdc          27 of 27 items passed, 3848 s

On ulrx10's trimmed layout, ``signoff run signoff/ulrx10.toml --only slack,electrical`` passed both
(setup +14.4 ps, hold +10.6 ps)::

    PASS  electrical   13 of 13 items passed, 2866 s
    PASS  slack        36 of 36 items passed, 2872 s

ulrx10's sign-off command, ``--release``, from 21:39:50, passed 27 checks and failed the same two::

    PASS  gatesim      24 of 24 items passed, 5598 s
    PASS  mutants      2 of 2 items passed, 6657 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 53379 (at most 53221)
    FAIL  record       12 of 19 items passed, 0 s
    SIGNOFF FAIL ulrx10 (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +14.4 ps, hold +10.6 ps, 107.2 mW at TT (2.90 mW leakage), IR drop 1.11%, 97.6% of lines and
95.8% of branches covered, and 86.7% of all logic and 90.0% of control logic caught; survivors 3, 14
(``rtl/ulrx_lane_ingress.sv`` line 34, a reset level stuck at 0), 23, 30 (``rtl/ulrx_stream_reader.sv``
line 390, a head credit bit stuck at 1), 94 and 97. The die follows R7 at the stop mend's cells
(290.74 x 183.60 um); ulrx10's goal, the project's own, follows it to 53,380 um2 (commit e426e6f), and
``runs/signoff.csv`` takes ulrx10's recorded figures from this run. The own checks ran the bench with the deskew probe (31
runs, worst release 18.981 ns) and passed up to the second bench's netlist runs, which reached 21 of 57
in 2,700 s and failed; commit 14b908c runs two at a time and gives 5,400 s. The run's remaining own
checks were still going when these records were written.

We stopped the run by hand at 23:32, in ulrx10's own check design-netlist (34 runs passed, none failed),
to free the machine for continuous integration at the new commit. ulrx10's remaining own checks (the
design bench's other netlist runs, the clock-gate assertion, activity, hold buffers, the hand-off views
and the power breakdown) did not run. The sign-off command's DRC with seeds 2, 3 and 4 passed in both
blocks. The stop left a netlist simulation running,
which the netlist bench of commit 14b908c no longer does; we ended it by hand.
