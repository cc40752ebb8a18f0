Release 2.0 run
===============

Release 2.0 rests on one run of ``make signoff`` at commit 5924089. The repository was cloned afresh,
with ``build/`` linked to a new, empty folder, and nothing was built before the run. The run built the
block from its RTL to GDS, then ran the sign-off command at its release bars (``--release``, nothing
pending) and, beside it, the project's own checks on the final layout, and last the power breakdown,
which reads the sign-off command's output. It took 162 minutes (1,215 CPU minutes), with the layout steps
pinned to eight threads and the sign-off command at ``-j 8``, and ended with status 0.

The sign-off command gave SIGNOFF PASS at the release bars, the power goal of at most 119.0 mW among
its goals, and every own check passed, each bad-input case included.

Commit 5924089 differs from 1395137, whose layout wrote 2.0's rows of ``signoff.csv``, in the README and
the run table only. The layout is that of the candidate at 3109e2a: slack, cell count, wire length,
power and every clock figure below equal that candidate's (`power_2_0.rst`_).

Stages
------

Each part prints its start (UTC) in the run's output.

===============================================  ========  ==========
part                                             start     minutes
===============================================  ========  ==========
synthesis                                        16:58:59  0.3
floorplan, pins, grid, scan flops                16:59:16  0.1
placement and scan chains                        16:59:19  0.3
clock trees, clock gates and timing repair       16:59:37  1.7
global and detailed routing                      17:01:18  0.8
ECO stage on the routed database                 17:02:07  0.4
GDS merge                                        17:02:29  1.0
sign-off command, ``--release``                  17:03:28  157.6
own checks, beside the sign-off command          17:03:28  about 8
power breakdown and its bad case                 19:41:17  0.1
end, status 0                                    19:41:20
===============================================  ========  ==========

Sign-off command
----------------

Each check with the seconds from the command's start at which it ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  bench        20 of 20 items passed, 81 s
    PASS  crossings    8 of 8 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  placement    4 of 4 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 405 s
    PASS  slack        36 of 36 items passed, 408 s
    PASS  corners      11 of 11 items passed, 408 s
    PASS  rtl          7 of 7 items passed, 1386 s
            note: not a full proof: 836 of 48989 compare points rest on 20000 random cycles
    PASS  constrained  19 of 19 items passed, 2053 s
    PASS  exceptions   3 of 3 items passed, 2053 s
    PASS  clocks       22 of 22 items passed, 2053 s
    PASS  sdc          27 of 27 items passed, 2054 s
    PASS  routing      5 of 5 items passed, 3296 s
    PASS  power        8 of 8 items passed, 3391 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  macros       23 of 23 items passed, 4313 s
    PASS  ir           2 of 2 items passed, 4703 s
    PASS  drc          3 of 3 items passed, 8036 s
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 49200 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 9203 s
    PASS  gatesim      24 of 24 items passed, 9455 s
            note: 15790 instances of the synth netlist have the delays that sim.delay_ps states
            note: 15790 instances of the final netlist have the delays that sim.delay_ps states
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_turnaround_cycles=16 bench_out_msps=983.23 bench_cycles=75566 synth_cells=63552
             die_area_um2=39704 core_area_um2=37959 cell_area_um2=11949 wire_length_um=4.7678e+05
             power_mw=100.1 period_ns=0.941 setup_slack_ns=0.074653 hold_slack_ns=0.013137
             timed_endpoints=67074 exceptions=21 excepted_endpoints=284 max_delays_ns=3.423
    SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals: 100.1 mW at TT on the workload (at most 119.0), 983.23 Msps (at least 983) and a die of
39,704 um2 (at most 41,501). The record check held every figure to 2.0's rows of ``signoff.csv``.

The mutant check caught 30 of the 30 mutants drawn from all logic (three set aside by rule, one
equivalent) and 17 of 20 in control logic. The three survivors are the deskew's ``idle_count`` reset
value, the reader's ``!have_needed`` in ``fetch_wanted`` and ring 0's ``realign_index`` load, each of
them explained in the ULRX verification plan (section Mutants). Release 1.1's fourth survivor, the tail
macro's ``ce_in``, was not among them.

Coverage, slack by mode and corner, and the IR drop are not printed by the run. Slack and coverage come
from ``signoff run signoff/ulrx.toml --only coverage,slack,goals -v`` on the same build folder after the
run (its goals fail there, since that partial run measures neither power nor area); the IR drop from the
run's own IR analysis logs. Coverage is 99.67% of lines and 98.07% of branches.

Slack by mode and corner, in ps:

======  ==========  =========  ===========  ===========
corner  func setup  func hold  shift setup  shift hold
======  ==========  =========  ===========  ===========
SS      +74.7       +32.8      +6,484.0     +26.1
TT      +215.7      +20.0      +6,636.7     +20.0
FF      +278.3      +13.1      +6,723.5     +13.1
======  ==========  =========  ===========  ===========

Static IR drop with ideal supplies at the 12 M9 pin shapes of each rail: 2.25% (15.7 mV) on VDD and
2.03% (14.2 mV) on VSS, at the workload's power.

Power
-----

From ``make power-breakdown`` on the sign-off command's power report (``build/power/breakdown.rpt``)::

    Power of the layout at TT on the workload (71183 ns): 100.10 mW, 7126 nJ.

    group                 mW   share
    clock              9.207   0.092
    sequential        14.839   0.148
    combinational     10.874   0.109
    macro             65.182   0.651
    leakage            2.654   0.027

    macro                 count  internal switching   leakage   fixed  total mW
    fakeram7_256x32           8     0.660     0.003     1.031  16.000    17.695
    fakeram_256x128           2     1.323     0.024     0.258   8.000     9.605
    fakeram_256x64            4     1.942     0.007     0.516  16.000    18.464
    fakeregfile_128x64        1     0.024     0.000     0.129   2.000     2.153
    fakeregfile_32x46         4    12.745     0.005     0.516   4.000    17.265

The macros' part rests on their typical-only views and the specification's fixed figure for each macro
(46 mW in all), so it is an estimate. The four elastic buffers (``fakeregfile_32x46``), whose clocks stay
ungated, draw 12.7 mW of the macros' 16.7 mW of internal power.

Own checks
----------

On the final layout and its netlist:

=========================================  ============================================================
check                                      result
=========================================  ============================================================
utilization                                53.5% at the start, 56.0% routed
SLVT share                                 18.0% of cells
core_clk insertion at SS, gated sinks in   macro pins 284.5-296.9 ps, multiplier registers
                                           275.9-300.7 ps, port registers 279.3-300.0 ps; 15.9 ps to
                                           the nearer bound; registers' mean 287.6 ps; skew 26.4 ps
lane trees at SS                           skew 0.8 to 3.2 ps
Gray buses                                 at most 324.3 ps (lane 0), skew at most 25.4 ps
scan shift, final netlist                  16 chains, 15,748 flops (4 x 57, 8 x 1,293, 4 x 1,294), all
                                           pass; a cut chain and the run without scan clock fail
X check, RTL and final netlist             three seeds pass each; the netlist with out_valid's reset
                                           inputs open fails
deskew probe                               every release within its bound in all sixteen runs; worst
                                           18.975 ns against 22.86 ns; the tightened bound and the
                                           shifted enable fail, without a pass line
second bench on the final netlist          laneerror, rejoin, integwrite and underflow pass from
                                           seeds 1, 2 and 3 each; the 1.0 netlist's underflow fails
clock-gate assertion                       the tail word's gate on a narrower enable fails
activity                                   measured on the workload; a trace without a bank's net and
                                           one with a macro gate held shut fail
hold buffers, final layout                 5,145: func 1, shift 583, both 4,345, none below the margin
                                           once removed 216; worst hold with them 13.1 ps at FF
hand-off views                             written at SS, TT and FF, both modes, into
                                           ``build/flow/views``
views read back                            model against block within 0.9 ps at SS, 0.4 ps at TT and
                                           0.5 ps at FF; the model with out_valid 30 ps late fails
power breakdown                            as above; a missing power report fails
=========================================  ============================================================

The reports ``insertion_delay.rpt``, ``gray_buses.rpt`` and ``views_check.rpt`` in ``runs/`` are this
run's, written by ``make reports`` on its build folder after the run, and ``layout.png`` is its layout.

What the run does not cover
---------------------------

- SRAM timing and power rest on typical-only views; the IR drop takes ideal supplies at M9.
- DRC ran on 80 of 400 windows, and 49,200 markers in 14 rules that stock blocks break too are not judged.
- The rtl check leaves 836 compare points to 20,000 random cycles.
- Power leaves out glitches: the activity comes from a run without cell delays.
- The second bench's runs and the deskew probe run in ``make signoff`` but not in the sign-off command's
  bench check, so they do not count at a release there.
- Scan capture is neither timed nor simulated.

.. _power_2_0.rst: power_2_0.rst
