Release 2.0: power recovery
===========================

Release 1.1 drew 149.0 mW at TT on the workload, 107.0 mW of it in the macros, and nothing was
clock-gated. Release 2.0 keeps 1.1's function and register map and gates the clocks: the ring, head-hold,
tail and tap-store macros behind a gate in their wrappers, and every register bank of eight bits or more
with one load enable behind a gate that synthesis infers. The candidate layout at 3109e2a drew 100.1 mW,
against the goal of 119.0 mW (20% below 1.1), and the release run of ``make signoff`` at 5924089 built
the same layout again and signed it off at 100.1 mW (`release_2_0.rst`_).

The diagnosis that set the budget is in `power_diagnosis.rst`_. This record follows the changes through
the layouts that tried them, and closes with 1.1 against 2.0.

Changes and their effect
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - expected saving
     - measured
   * - gates at 16 macro clock pins (rings, head holds, tails, both tap-store ports), opened by each
       port's registered select
     - 41.8 mW
     - 41.8 mW: macros 107.0 to 65.2 mW in run 2 and in the candidate
   * - gates at every bank of eight bits or more with one load enable, inferred by synthesis, but for
       the banks that load in most cycles (724 gates, 7,823 bits)
     - 9.1 mW, before the gates' and tree's own power
     - candidate (724 gates): sequential 22.6 to 14.8 mW, clock tree 9.0 to 9.2 mW; run 2 (758 gates):
       sequential 13.9 mW, clock tree 12.3 mW
   * - the canceller's tail word loaded only after a tap that takes a store sample
     - 0.1 mW
     - not separated; its two banks load in 69% and 68% of cycles
   * - scan chains stitched again by clock leaf after the tree
     - 0.02 mW
     - hold buffers on scan links 1,152 at the tree stage (`shift_hold.rst`_)

The macro gates gave what the diagnosis expected. The register gates gave less. In run 2 the tree
gained leaf buffers, because the tree builder clusters the gates' clock pins apart from the flops, in
leaves of a few gates each, and the clock tree drew 12.3 mW. In the candidate, with the banks that load
in most cycles left ungated and without the tree's buffers behind the macro gates, it draws 9.2 mW.
Registers and clock tree together draw 24.0 mW there against 31.6 mW in 1.1, 7.6 mW less. The elastic buffers stay ungated, since their
read side reads in 99.9% of cycles and their write side in 99.8% of lane cycles; making the read
conditional (reads are needed in about 12% of cycles) would save about 10 mW more, and is not in this
release.

Layouts on the way
------------------

Each layout was judged by its clock report and by a power estimate of the sign-off command on the
routed layout, before the next one was started.

- The first gated layout stopped at the tree stage: the tree step could not resize a clock gate, since
  the flow barred every ICG cell (``LPN-0157``). The flow now frees them.
- A power estimate at the tree stage does not run: the sign-off command's power check needs routed
  nets ("extraction found no routed net"). Every power figure below is of a routed layout.
- Run 2 (758 bank gates, macro gates, no exceptions), routed, power by the sign-off command's check on
  the routed stage (``-D layout=route``): 101.32 mW. The tree builder had put
  a buffer of its own between each macro gate and its macro pin; the flow now takes it out, so that the
  gate's size sets the pin's arrival.
- Run 3 (chains by leaf, ungated banks that load in most cycles, 724 bank gates): to GDS. Five macro pins
  stayed 9.2 to 11.7 ps late behind the strongest gate (ICGx8DC SLVT). The flow now moves such a gate one
  tree level up and sizes it again; every macro pin then lands within 7.9 ps of the registers' mean.
  Two tries of that step stopped, on a tree buffer under ``dont_touch`` (``ODB-0362``) and on a macro
  list that still held a removed buffer.
- Candidate at 1adb6a3: ``make measure`` failed: the multiplier registers behind the tail word's gate
  reached 305.6 ps at SS, 14.4 ps from the window's top bound. The core tree's mean now aims at 288 ps
  in place of 290 ps, and the candidate at 3109e2a passed with 15.9 ps to the nearer bound.
- The X check's bad netlist could not be made on the 2.0 netlist, whose reset gate in front of
  ``out_valid`` sits behind an inverter. Its script now searches the gates in front of the register.

1.1 against 2.0
---------------

The 2.0 figures are from the release run at 5924089, whose layout repeats the candidate's at 3109e2a;
those of 1.1 from its release run.

==========================================  ======================  ======================
figure                                      1.1 (1f2ed2e)           2.0 (5924089)
==========================================  ======================  ======================
power at TT on the workload                 149.0 mW                100.1 mW
of it in the macros                         107.0 mW                65.2 mW
sequential, clock tree, logic, leakage      22.6, 9.0, 10.4, 2.5    14.8, 9.2, 10.9, 2.7
setup and hold slack (sign-off)             +27.4 ps, +13.2 ps      +74.7 ps, +13.1 ps
core insertion at SS, all sinks             282.7 to 298.9 ps       275.9 to 302.2 ps
macro pins at SS                            286.7 to 298.9 ps       284.5 to 296.9 ps
core skew at SS                             16.3 ps                 26.4 ps
Gray buses, worst delay and skew            209.8 ps, 8.3 ps        324.3 ps, 25.4 ps
SLVT share                                  4.1%                    18.0%
utilization, start and routed               53.4%, 55.7%            53.5%, 56.0%
synthesized cells (sign-off)                74,537                  63,552
die                                         256.18 x 162.00 um      248.40 x 159.84 um
clock gates                                 0                       740
flops behind a gate                         0                       7,823 of 15,790
inverters behind a flop output              10,081                  6,144
hold buffers, final layout                  4,305                   5,145
==========================================  ======================  ======================

From the release run's clock report at SS::

    core_clk    macro          20   284.5   296.9   290.0   12.4
    core_clk    multiplier   1630   275.9   300.7   288.1   24.8
    core_clk    port          240   279.3   300.0   290.1   20.7
    core_clk    register    13680   277.0   302.2   287.5   25.3
    core_clk multiplier sinks 275.9 to 300.7 ps, 15.9 ps to the nearer bound


Not run or not checked
----------------------

- Before the release run two whole sign-off runs were stopped to free the machine after their first
  fifteen checks had passed (run 3 and the candidate at 1adb6a3), and a third, at 1395137, was ended by
  a stop after 21 checks had passed. The release run at 5924089 is the first whole run on 2.0.
- The power check's gate simulation of the workload, with the flops' 20 ps delay, ran past the sign-off
  command's 40-minute time-out; the configuration now sets a patience of 3.
- The saving of each change was not separated in the candidate: the figures above are by group, and
  the tail word's gate and the chains by leaf are not told apart from the bank gates.
- ``make measure`` failed on the candidate at 1adb6a3 on the 15 ps margin and passed on 3109e2a and in
  the release run. Every own check, the deskew runs with the probe and the power breakdown among them,
  passed in the release run.
- The duty of the gates' enables was measured on the candidate at 1adb6a3, whose tree aims 2 ps later
  than 3109e2a's; the activity check of the release run measured the same RTL again.


.. _power_diagnosis.rst: power_diagnosis.rst
.. _release_2_0.rst: release_2_0.rst
.. _shift_hold.rst: shift_hold.rst
