Release 3.0 run
===============

Release 3.0 of ``ulrx`` and ``ulrx10`` rests on one run of ``make signoff`` at commit fd3450a. The
repository was cloned afresh, with ``build/`` linked to a new, empty folder, and nothing was built
before the run. The run laid out both blocks side by side from their RTL to GDS (ulrx on seven cores,
ulrx10 on eight), then, for each block in turn, ran the sign-off command at its release bars
(``--release``, ``-j 8``) and, beside it, the project's own checks and three more DRC seeds, and last
the power breakdown, which reads the sign-off command's output. It started at 22:46:25 UTC on 25 December
2026, took 133 minutes and ended with status 0.

The sign-off command gave SIGNOFF PASS for both blocks at the release bars, and every own check passed,
each bad-input case included. ``signoff/pending`` does not exist at this commit, so no item of the
sign-off is open.

The RTL is that of commit 85aee73, unchanged since. Each block's ``final.def`` has the same SHA-256 as
in the run of ``make signoff`` at commit 2b12f05 (ulrx 7ca03fd0f6d34a6c, ulrx10 5f674739cbd1785b), whose
sign-off command also gave SIGNOFF PASS for both blocks; that run failed one own check in each block,
lateclock and latelock of the second bench on the final netlist, which started there from unknown
register values. Commit fd3450a starts those two runs from random register values on the netlist, as
the sign-off configuration starts them on the RTL (ULRX verification plan, sections Release 1.1 and
Lane bring-up).

Stages
------

==========================================  ==========  =======  ==========  =======
part                                        ulrx        minutes  ulrx10      minutes
==========================================  ==========  =======  ==========  =======
synthesis to GDS, both blocks side by side  22:46:25    8.2      22:46:25    12.0
sign-off command, ``--release``             22:58:40    26.1     23:47:07    38.2
own checks and DRC seeds, beside it         22:58:40    48.1     23:47:07    72.5
power breakdown and its bad case            23:46:48    0.1      00:59:34    0.1
end of the block's part, status 0           23:46:54             00:59:42
==========================================  ==========  =======  ==========  =======

The own checks took longest in each block: the second bench's runs on the final netlist, where lateclock
and latelock from random register values take 10 to 13 minutes each, two at a time.

Sign-off command
----------------

Each check with the seconds from the command's start at which it ended, for ulrx::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 32 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 68 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  crossings    9 of 9 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  bench        20 of 20 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  grid         7 of 7 items passed, 317 s
    PASS  lvs          7 of 7 items passed, 368 s
    PASS  parasitics   3 of 3 items passed, 414 s
    PASS  electrical   13 of 13 items passed, 414 s
    PASS  corners      11 of 11 items passed, 416 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  power        8 of 8 items passed, 794 s
    PASS  rtl          7 of 7 items passed, 949 s
            note: not a full proof: 844 of 53052 compare points rest on 20000 random cycles
    PASS  routing      5 of 5 items passed, 1015 s
    PASS  constrained  19 of 19 items passed, 1108 s
    PASS  exceptions   3 of 3 items passed, 1108 s
    PASS  clocks       22 of 22 items passed, 1109 s
    PASS  sdc          27 of 27 items passed, 1109 s
    PASS  ir           2 of 2 items passed, 1332 s
    PASS  gatesim      24 of 24 items passed, 1379 s
    PASS  macros       23 of 23 items passed, 1391 s
    PASS  drc          3 of 3 items passed, 1454 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
            note: 54391 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1548 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for ulrx10::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  crossings    9 of 9 items passed, 149 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  placement    4 of 4 items passed, 433 s
    PASS  lvs          7 of 7 items passed, 485 s
    PASS  electrical   13 of 13 items passed, 1137 s
    PASS  parasitics   3 of 3 items passed, 1142 s
    PASS  corners      11 of 11 items passed, 1147 s
    PASS  slack        36 of 36 items passed, 1147 s
    PASS  power        8 of 8 items passed, 1508 s
    PASS  rtl          7 of 7 items passed, 1670 s
            note: not a full proof: 1271 of 69135 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1674 s
    PASS  macros       23 of 23 items passed, 1823 s
    PASS  ir           2 of 2 items passed, 2014 s
    PASS  drc          3 of 3 items passed, 2015 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
            note: 69831 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  routing      5 of 5 items passed, 2102 s
    PASS  mutants      2 of 2 items passed, 2183 s
    PASS  clocks       22 of 22 items passed, 2266 s
    PASS  constrained  19 of 19 items passed, 2266 s
    PASS  exceptions   3 of 3 items passed, 2266 s
    PASS  sdc          27 of 27 items passed, 2266 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ulrx10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals: ulrx 87.4 mW at TT on the workload (at most 92.0), 983.23 Msps (at least 983) and a die of
41,699 um2 (at most 41,700); ulrx10 107.2 mW, 1,229.03 Msps (at least 1,228.8) and a die of 53,379 um2
(at most 53,380). The record check held every figure to the rows of ``signoff.csv``.

Coverage by the design's own bench: ulrx 98.0% of lines and 96.2% of branches, ulrx10 97.6% of lines and 95.8% of branches. The
mutant check caught 90.0% of mutants drawn from all logic and 90.0% in control logic in ulrx, and
86.7% (the bar, 26 of 30) and 90.0% in ulrx10. The survivors::

    ulrx    survivor 3 (all): rtl/ulrx_sample_ring.sv:237: 'from_start != 9'd0 || !stretch_start[k][0]' inverted in '!from_start[8] && (from_start != 9'd0 || !stretch_start[k][0])'
    ulrx    survivor 11 (all): rtl/ulrx_return_rx.sv:232: u_return_rx.spare_bank stuck at 0
    ulrx    survivor 23 (all): rtl/ulrx_head_hold.sv:169: g_stream[7].u_head_hold.write_start inverted in 'write_start || !realign_seen[write_bank]'
    ulrx    survivor 94 (control): rtl/ulrx_deskew.sv:233: bit 4 of the value after 'idle_count[lane] <= '0;' stuck at 0 in 'if (reset) begin'
    ulrx    survivor 97 (control): rtl/ulrx_stream_reader.sv:150: '!have_needed' stuck at 1
    ulrx10  survivor 3 (all): rtl/ulrx_sample_ring.sv:237: 'from_start != 9'd0 || !stretch_start[k][0]' inverted in '!from_start[8] && (from_start != 9'd0 || !stretch_start[k][0])'
    ulrx10  survivor 14 (all): rtl/ulrx_lane_ingress.sv:34: '!reset_levels[2]' stuck at 0 in '!reset_levels[2] || !reset_levels[1]'
    ulrx10  survivor 23 (all): rtl/ulrx_head_hold.sv:169: g_stream[7].u_head_hold.write_start inverted in 'write_start || !realign_seen[write_bank]'
    ulrx10  survivor 30 (all): rtl/ulrx_stream_reader.sv:390: g_stream[6].u_reader.head_credit[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)
    ulrx10  survivor 94 (control): rtl/ulrx_deskew.sv:233: bit 4 of the value after 'idle_count[lane] <= '0;' stuck at 0 in 'if (reset) begin'
    ulrx10  survivor 97 (control): rtl/ulrx_stream_reader.sv:150: '!have_needed' stuck at 1

Slack by mode and corner from the run's report, in ps:

======  ======  ==========  =========  ===========  ===========
block   corner  func setup  func hold  shift setup  shift hold
======  ======  ==========  =========  ===========  ===========
ulrx    SS      +10.3       +37.3      +6,494.0     +37.1      
ulrx    TT      +182.2      +21.3      +6,638.8     +21.3      
ulrx    FF      +254.2      +9.1       +6,720.6     +9.1       
ulrx10  SS      +14.4       +35.7      +6,503.1     +35.7      
ulrx10  TT      +168.7      +21.5      +6,653.6     +21.5      
ulrx10  FF      +243.7      +10.6      +6,730.8     +10.6      
======  ======  ==========  =========  ===========  ===========

Static IR drop with ideal supplies at the 12 M9 pin shapes of each rail, at the workload's power: ulrx
0.95% (6.6 mV) on VDD and 0.86% (6.0 mV) on VSS; ulrx10 1.11% (7.7 mV) on VDD and 1.07% (7.5 mV) on VSS.

Power
-----

From ``make power-breakdown`` on the sign-off command's power report, in mW at TT on the workload:

===============  ========  ========
group            ulrx      ulrx10
===============  ========  ========
clock            7.94      10.99   
sequential       14.36     19.14   
combinational    9.98      12.84   
macro            55.08     64.26   
leakage          2.49      2.90    
total            87.36     107.23  
===============  ========  ========

The macros' part rests on their typical-only views and the specification's fixed figure for each macro,
so it is an estimate.

Own checks
----------

=====================================  =================================  =================================
check                                  ulrx                               ulrx10
=====================================  =================================  =================================
utilization                            53.5% at the start, 55.1% routed   53.5% at the start, 55.0% routed
SLVT share                             2.1% of cells                      2.3% of cells
core_clk insertion at SS, gated sinks  macro pins 278.7-283.7 ps,         macro pins 279.0-288.6 ps,
                                       multiplier registers 278.7-301.7   multiplier registers 280.1-298.8
                                       ps, port registers 283.3-299.7     ps, port registers 283.4-296.8
                                       ps; 18.3 ps to the nearer bound;   ps; 19.0 ps to the nearer bound;
                                       registers' mean 289.3 ps; skew     registers' mean 290.5 ps; skew
                                       27.6 ps                            28.6 ps
lane trees at SS                       skew 2.6 to 10.0 ps                skew 1.0 to 1.5 ps
Gray buses                             at most 297.6 ps, skew at most     at most 242.8 ps, skew at most
                                       28.0 ps                            20.1 ps
scan clock and test enables            pass; 836 of 836 clock gates'      pass; 1,072 of 1,072 clock
                                       test enables from ``scan_en``      gates' test enables from
                                                                          ``scan_en``
scan shift, final netlist              16 chains, 17,097 flops, all       16 chains, 22,382 flops, all
                                       pass; the cut chain and the run    pass; the cut chain and the run
                                       without scan clock fail            without scan clock fail
X check, RTL and final netlist         three seeds pass each; the bad     three seeds pass each; the bad
                                       netlist fails                      netlist fails
deskew probe                           29 runs, worst release 18.981 ns   31 runs, worst release 18.981 ns
                                       against 22.86 ns; the tightened    against 22.86 ns; the tightened
                                       bound and the shifted enable fail  bound and the shifted enable fail
lane drop with a late ready            8 drops, no ``ERROR`` bit, pass    8 drops, no ``ERROR`` bit, pass
power-up from random starts            32 of 32 runs pass; the bad        32 of 32 runs pass; the bad
                                       handshake fails                    handshake fails
second bench on the final netlist      17 runs from seeds 1 to 3 pass,    19 runs from seeds 1 to 3 pass,
                                       lateclock and latelock from        lateclock and latelock from
                                       random starts; the held underflow  random starts; the held underflow
                                       bits and the missing random-start  bits and the missing random-start
                                       command fail                       command fail
design bench on both netlists          12 runs from seeds 1 to 3 pass on  12 runs from seeds 1 to 3 pass on
                                       each; the held underflow bits      each; the held underflow bits
                                       fail                               fail
gate assertions                        the three bad enables fail         the three bad enables fail
activity                               measured on the workload; the bad  measured on the workload; the bad
                                       traces fail                        traces fail
hold buffers, final layout             1,928, none below the margin once  2,399, none below the margin once
                                       removed 383; worst hold with them  removed 407; worst hold with them
                                       9.82 ps at FF (estimated wires)    11.45 ps at FF (estimated wires)
hand-off views                         written at SS, TT and FF, both     written at SS, TT and FF, both
                                       modes                              modes
views read back                        model against block within 0.8 ps  model against block within 1.1 ps
                                       at SS, 0.4 at TT, 0.5 at FF; the   at SS, 0.7 at TT, 0.6 at FF; the
                                       model with out_valid 30 ps late    model with out_valid 30 ps late
                                       fails                              fails
DRC at seeds 2, 3 and 4                each passes                        each passes
power breakdown                        as above; a cut report and a       as above; a cut report and a
                                       missing one fail                   missing one fail
=====================================  =================================  =================================

The runs that the mends of 3.0 rest on, stopstart, dueheads, earlytail, downflag, realignpair,
realignhead, headrate, lateclock, latelock and lanedrop, passed in both blocks in ``make deskew`` (the
simulator, seed 1, with every other run of both benches: 29 runs in ulrx, 31 in ulrx10), in the sign-off
command's coverage check, which runs the second bench, and on the final netlists from seeds 1 to 3.
``make ready-late``, ``make power-up`` and ``make power-up-fails`` ran among the own checks above. ``make
stop-start-fails`` is no part of ``make signoff``; it runs in continuous integration (``make test``).

The reports ``insertion_delay.rpt``, ``gray_buses.rpt`` and ``views_check.rpt`` in ``runs/`` are ulrx's
from this run, copied from its build folder, and ``layout.png`` and ``ulrx10_layout.png`` were drawn from
this run's final layouts by ``make picture``.

What the run does not cover
---------------------------

- SRAM timing and power rest on typical-only views; the IR drop takes ideal supplies at M9.
- DRC ran on a sample of the die's windows in each block (89 of 442 in ulrx, 114 of 570 in ulrx10 at
  the command's seed, and the same number at each of seeds 2 to 4); markers in rules that stock blocks
  break too are not judged.
- The rtl check leaves 844 of 53,052 compare points in ulrx and 1,271 of 69,135 in ulrx10 to 20,000 random cycles.
- Power leaves out glitches: the activity comes from a run without cell delays.
- The second bench's runs, the deskew probe and the netlist runs run in ``make signoff`` but not in the
  sign-off command's bench check, so they do not count at a release there.
- The sign-off command's gate simulation runs without the flops' 20 ps delay (ULRX verification plan,
  section Gate simulation); the own netlist runs keep it.
- Scan capture is neither timed nor simulated.
