Power of release 1.1, and the budget of release 2.0
===================================================

Release 1.1 draws 149.02 mW at TT on the bench's workload. Release 2.0 is held to 119 mW, 20% below, so
the changes must save at least 30.0 mW. Nearly three quarters of the power is in the macros, and most of
what a design change can reach there is clock-pin energy that every macro draws whether it is selected
or not. Nothing in 1.1 is clock-gated. This record breaks the power down, gives the measured duty of
every macro port and register bank, and derives from them what each change of 2.0 should save.

How the figures were made
-------------------------

- Power. The 1.1 layout was rebuilt at a7af4a5 (the 1.0 flow from ``make synth`` to ``make eco``, then
  the 1.1 ECO on its routed database to ``make eco-layout``), and only the sign-off command's power
  check was run on it (``signoff run signoff/ulrx_eco.toml --only power``). The check passed, at TT on ``+test=workload``
  over 71,183 ns. It notes that its activity comes from a run without cell delays, so glitch power is
  left out, and that macro power is only what the macros' Liberty views and the specification's fixed
  figure state. Every macro figure below is therefore an estimate.
- Breakdown. ``make power-breakdown``, with ``POWER_SIGNOFF`` set to that check's output folder, at
  1194151 below. The groups are the check's own. Cells are classed by name, and gates are assigned to units through their fan-out cones.
  The instances plus the fixed macro figure add up to the check's total, and the script fails if they
  differ by more than 0.2%.
- Activity. ``make activity`` at 1194151, which holds the 1.1 RTL. Its Makefile did not yet include
  ``flow/activity.mk``, so the file was named on the command line. The RTL is elaborated flat, a probe is
  bound in for every load enable and macro access pin, and the locked testbench runs the workload on it
  (seed 1, BENCH PASS, 75,566 core_clk edges, 8,748 to 8,749 edges of each lane clock). Each signal is
  counted at the rising edges of its own clock over the whole run, as in the power check.

Where the power goes
--------------------

=================  ========  =====
group              mW        share
=================  ========  =====
macro              107.00    71.8%
sequential         22.65     15.2%
combinational      10.41     7.0%
clock              8.97      6.0%
total              149.02
of which leakage   2.51      1.7%
=================  ========  =====

===========================================  =======  ========  =========  =======  ========
cell class                                   cells    internal  switching  leakage  total mW
===========================================  =======  ========  =========  =======  ========
macros, from their views                     19       58.47     0.08       2.45     61.00
macros, the specification's fixed figure     19                                     46.00
registers                                    15,790   21.31     1.32       0.02     22.65
logic                                        64,039   4.00      6.20       0.04     10.24
clock tree                                   513      2.89      6.09       0.00     8.97
hold buffers                                 4,305    0.13      0.04       0.00     0.17
===========================================  =======  ========  =========  =======  ========

=====================  =====  ============  =======  =====  ========  =============
macro                  count  internal mW   leakage  fixed  total mW  internal each
=====================  =====  ============  =======  =====  ========  =============
256x32, head hold      8      22.85         1.03     16     39.89     2.857
256x64, ring           4      11.44         0.52     16     27.99     2.860
32x46, elastic         4      12.75         0.52     4      17.27     3.186
256x128, tail          2      5.72          0.26     8      14.01     2.857
128x64, tap store      1      5.71          0.13     2      7.84      5.711
=====================  =====  ============  =======  =====  ========  =============

A macro's internal power hardly depends on how often it is accessed: a head hold, selected in 3% of
cycles, draws 2.857 mW and a ring, selected in 17%, draws 2.860 mW. That is the clock pin's energy in
the macros' views, 1.345 pJ on each edge, which comes to 2.86 mW a pin on core_clk. The tap store has
two core_clk pins. An elastic buffer adds its write pin on the lane clock.

Registers behave the same way. The median power of the 4,629 flops whose output never switches is
1.283 uW, against a mean of 1.434 uW over all flops, so about 89% of register power is clock-pin power.

==========================  ======  =====  ======  =====  ========  ========
unit                        flops   mW     gates   mW     macro mW  total mW
==========================  ======  =====  ======  =====  ========  ========
head holds                  1,416   1.80   3,658   0.46   39.89     42.14
sample rings                948     1.28   2,132   0.10   27.99     29.37
canceller                   2,783   3.82   14,352  1.36   21.85     27.03
lane ingress                240     0.05   482     0.01   17.27     17.33
derotator engines           4,062   7.68   21,793  7.35   0         15.03
stream readers              3,040   3.81   11,922  0.52   0         4.33
output                      2,012   2.54   5,578   0.26   0         2.79
deskew                      531     0.70   1,059   0.06   0         0.76
registers                   522     0.68   1,918   0.00   0         0.68
return-link receiver        234     0.30   318     0.00   0         0.30
ports, reset synchronizer   2       0.00   827     0.11   0         0.12
==========================  ======  =====  ======  =====  ========  ========

The clock tree (8.97 mW) and the hold buffers (0.17 mW) are not assigned to units.

Activity
--------

Macro ports
~~~~~~~~~~~

==============================  ==========  ==================================
port                            clock       accessed share of its clock edges
==============================  ==========  ==================================
elastic 0 to 3, write           lane_rclkN  0.998
elastic 0 to 3, read            core_clk    0.999
ring 0 to 3                     core_clk    0.167 to 0.169 (4,359 writes each)
head hold 0 to 7                core_clk    0.029 (streams 4 and 5: 0.028, 0.027)
tail, lanes 0 and 1             core_clk    0.239, 0.223 (868 writes each)
tap store, write                core_clk    0.0025 (192 writes)
tap store, read                 core_clk    0.0059 (448 reads)
==============================  ==========  ==================================

The tails are accessed in 22% to 24% of cycles over the whole run. We did not look for a window of the
run with a higher share.

Register banks
~~~~~~~~~~~~~~

A bank is every flop bit of one instance with the same clock and load condition. A flop without a load
enable counts as loaded in every cycle. The share is weighted by bits.

========================  ======  ============  ======  ===============  ================
unit                      flops   with enable   always  banks of 8 bits  their load share
========================  ======  ============  ======  ===============  ================
derotator engines         4,130   704           3,426   24 (704 bits)    0.043
stream readers            3,056   2,560         496     72 (2,464)       0.202
canceller                 2,819   1,654         1,165   40 (1,602)       0.088
output                    1,988   1,917         71      44 (1,890)       0.055
head holds                1,400   968           432     48 (592)         0.009
sample rings              850     452           398     14 (449)         0.062
deskew                    547     52            495     5 (52)           0.116
registers                 522     484           38      22 (481)         0.001
return-link receiver      230     57            173     4 (52)           0.017
lane ingress              240     0             240     0                
reset synchronizer        2       0             2       0                
total                     15,784  8,848         6,936   273 (8,286)      0.098
========================  ======  ============  ======  ===============  ================

Of the 273 banks of eight bits or more, 133 load in under 1% of cycles and 254 in under half. The
elaborated RTL has 15,784 flops, against 15,790 registers in the layout's power table.

These banks load in most cycles and stay ungated:

==============================================================  ====  ===========
bank                                                            bits  load share
==============================================================  ====  ===========
``request_word``, ``read_address`` of each stream reader        15    0.72 to 0.78
``sample_*`` of each stream reader                              55    0.76 to 0.83
``out_data``, ``out_tag`` of the output                         75    1.000
``tail_pick[0]`` of each canceller lane                         32    1.000
==============================================================  ====  ===========

The readers' sixteen banks would save 0.13 mW by the estimate below, before their gates' own power.
The output register and ``tail_pick`` load in every cycle, and ``tail_pick`` has no load enable in the
RTL. Synthesis leaves the readers' banks and the output register ungated by name. The canceller's
accumulators (80 bits a lane, 0.386) are gated in run2 below, although their gates save only about
0.13 mW.

Expected savings
----------------

Release 2.0's changes, each with its saving at the measured duties and the 1.1 layout's power per pin
and per flop:

.. list-table::
   :header-rows: 1

   * - change
     - saving (mW)
     - derivation
   * - clock gates at the ring, head hold, tail and both tap-store pins (16 pins), each opened by its
       port's registered select
     - 41.8
     - 2.857 mW a pin times its idle share: head holds 22.2, rings 9.5, tap store 5.7, tails 4.4. The
       gates' own clock power (16 flops' worth, about 0.02 mW) is left out.
   * - clock gates on register banks of eight bits or more that load in under half the cycles
     - 9.1
     - 254 banks of 7,587 bits, each saving 1.283 uW times (bits times idle share, less one), one flop's
       clock power being charged for its gate. Readers 2.3, output 2.2, canceller 1.8, engines 0.8,
       head holds 0.7, registers 0.6, rings 0.5, the rest 0.1. The removed recirculating muxes and the
       clock-net switching below each gate are left out.
   * - canceller tail word (128 bits a lane) loads only after a tap that takes a store sample
     - 0.10
     - It loaded in every cycle in 1.1. On the 2.0 RTL it loads in 0.694 and 0.677 of cycles (lanes 0
       and 1), so 1.283 uW times (128 times the idle share, less one), per lane. The bank figure above
       leaves it out, since the word had no load enable in 1.1.
   * - scan chains stitched again by clock leaf after the tree
     - 0.02
     - 476 fewer hold buffers at the tree stage (3,884 to 3,408, `shift_hold.rst`_), at the 1.1 mean of
       38 nW a hold buffer (0.165 mW for 4,305).
   * - all four
     - 51.0
     - 149.02 mW less 51.0 gives about 98 mW, against 119 mW. The macro gates alone give 107.2 mW.

The tail word's enable is not qualified by the stage's valid, and the lane's held tap state keeps it
high while the lane is idle. It would save 0.25 mW if it loaded only in the cycles after a store read
(0.228 and 0.211 of cycles). The two duties on the 2.0 RTL were counted in one workload run at 662cb6f
(BENCH PASS, 75,566 cycles), with a counter bound to the tail word's load enable and to the enable of
every ``ulrx_clock_gate``. Each macro gate opened in exactly the cycles that the 1.1 activity counts as
accesses (12,803 for ring 0, 18,061 for tail lane 0). The probe used for this is not in the repository.

The elastic buffers stay ungated. Their read side reads in every core cycle while the lane is up, and the
deskew needs a word from each lane only about once in 8.65 cycles (122.88 MHz against 1.0625 GHz). A
read made conditional would let their four read pins be gated, about 4 x 2.857 x 0.88 = 10.1 mW. That
change is not part of 2.0.

First routed estimate of the gated design
-----------------------------------------

The first routed layout of the gated design (run2) was synthesized from the RTL of 37440ab, with a gate
on every enable of eight bits or more: 16 macro gates and 758 bank gates. Its synthesis predates both
the ungated-bank exceptions of de59153 and the tail-word change of e84e88c, so the tail word's 256
flops sit on the ungated tree. The power check ran on its route stage (``-D layout=route``), and
``make power-breakdown`` was run on its output as above, without the activity.

================================  ========  ========  =======
group                             1.1 (mW)  run2      change
================================  ========  ========  =======
macro                             107.00    65.19     -41.81
sequential                        22.65     13.89     -8.76
clock                             8.97      12.30     +3.34
combinational                     10.41     9.94      -0.47
total                             149.02    101.32    -47.71
of which leakage                  2.51      2.53      +0.02
================================  ========  ========  =======

================================  =================  =================  =======
cell class                        1.1 (mW, cells)    run2               change
================================  =================  =================  =======
macros, from their views          61.00              19.19              -41.81
registers and clock gates         22.65 (15,790)     14.97 (16,564)     -7.68
clock tree                        8.97 (513)         11.23 (988)        +2.26
logic                             10.24 (64,039)     9.73 (50,348)      -0.51
hold buffers                      0.17 (4,305)       0.20 (6,348)       +0.03
================================  =================  =================  =======

The macro gates saved what was expected. The macros' internal power is now 0.66 mW in the head holds,
1.94 mW in the rings, 1.32 mW in the tails and 0.02 mW in the tap store, which is each group's pins
times its measured duty. The elastic buffers are unchanged at 12.75 mW.

The bank gates saved less than the 9.1 mW estimate. The registers and their gates fell by 7.68 mW, the
758 bank gates themselves taking 1.05 mW (1.38 uW each, against the 1.28 uW charged). The clock tree,
however, grew from 513 to 988 cells and by 2.26 mW, which the estimate did not charge. With the tree and
the removed muxes, the register side saved about 5.9 mW. Run2's route stage also has 6,348 hold buffers,
against 4,305 in the final 1.1 layout.

Not run or not checked
----------------------

- No power figure of 2.0 with the ungated-bank exceptions (724 bank gates), nor of a final layout. Run2
  is a route-stage layout.
- The activity of a synthesized or placed 2.0 netlist, where the bank gates exist. ``make activity``
  at 662cb6f failed at elaboration on the kit's clock-gate models; from f8d461f it reads port-only
  stand-ins for them, follows clocks through the gates and runs on the 2.0 RTL. There every macro
  gate is open in exactly the cycles that its macro is accessed (16 gates), the 422 banks of 1.1 load
  as before, and the two new 128-bit tail-word banks load in 69.4% and 67.7% of cycles.
- Bank savings charge one flat 1.283 uW a flop at TT, with no split by cell type. Activity is taken from
  the RTL, whose banks synthesis may group differently.
- Every macro figure rests on typical-only views and the specification's fixed figure.

.. _shift_hold.rst: shift_hold.rst
