ULRX10 integration notes
========================

``ulrx10`` is the ten-stream block of release 3.0: the RTL of ``ulrx`` at NSTREAM = 10, one flat ASAP7
block of 290.74 x 183.60 um (53,379 um2) that runs at 1.0625 GHz and holds 22 SRAM macros. It has the
ports, clocks, modes, port budgets, register port and resets of ``ulrx`` (ULRX integration notes,
sections Port budgets, Register port and Resets), and these notes give what differs. What the ports and
registers do is given in the ULRX interface specification, which states ``ulrx10`` wherever it differs.

These notes describe release 3.0. Its RTL is that of ``ulrx`` in release 3.0, mends included (ULRX
integration notes). The outline is derived from ulrx10's own synthesis at 53%.

The layout figures below come from the release run of ``make signoff`` at commit fd3450a, which built
the block from a fresh clone and signed it off with SIGNOFF PASS at the release bars
(`Release 3.0 run`_): setup slack +14.4 ps at SS, hold slack +10.6 ps at FF and 107.2 mW at TT. The
hand-off views and their read-back, the pin spans, the supply straps, the clock and ``scan_clk``
arrivals, the scan chains, the clock gates, the power and the static IR drop were all taken in that
run. Figures that pass through an SRAM rest on the macros' typical-only views and are estimates.

Hand-off views
--------------

``make signoff`` writes the views into ``build/ulrx10/views``, as for ``ulrx``, with every name taken
from the block: ``ulrx10.gds``, ``ulrx10.lef`` (macro ``ulrx10``), ``ulrx10.v`` (module ``ulrx10``),
``ulrx10_SS.lib``, ``ulrx10_TT.lib`` and ``ulrx10_FF.lib`` (cell ``ulrx10``), ``ulrx10_SS.spef`` and so
on, and ``ulrx10_func_SS.sdc``, ``ulrx10_shift_SS.sdc`` and so on. The LEF macro, the Liberty cell, the
netlist module and the GDS cell are named apart from ``ulrx``, so both blocks can stand in one top. The
model's approximations are those of ``ulrx`` (ULRX integration notes, section Hand-off views).

``make views-check BLOCK=ulrx10`` reads them back as the top reads them. On the views of the release run
it passed at every corner: the LEF macro and the GDS top cell are ``ulrx10``, 290.736 by 183.600 um, and
on the ports without exceptions (226 inputs, 78 outputs) the model lies within 1.1 ps of the block at
SS, 0.7 ps at TT and 0.6 ps at FF, setup and hold.

Pins
----

The pins keep ``ulrx``'s edges, layers and sequence along each edge (``flow/settings.tcl`` declares it
and the floorplan check holds it for both blocks), on ``ulrx10``'s outline. Spans are in um from the
die's south-west corner along the edge, as in the ULRX integration notes; the LEF gives each pin's
exact place.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span (um)
   * - west
     - lane 0: ``lane_ctrl0``, ``lane_data0``, ``lane_rclk0``, ``lane_lock0``, ``lane_rst_n0``
     - 39
     - M4
     - 10.57 to 13.93, 33.04 (``lane_rclk0``) and 33.52 to 33.61
   * - west
     - lane 1: ``lane_data1``, ``lane_ctrl1``, ``lane_rclk1``, ``lane_lock1``, ``lane_rst_n1``
     - 39
     - M4
     - 55.98 to 59.34, 78.40 (``lane_rclk1``) and 78.73 to 78.83
   * - west
     - lane 2, as lane 1
     - 39
     - M4
     - 99.18 to 102.54, 121.60 (``lane_rclk2``) and 122.12 to 122.22
   * - west
     - lane 3: ``lane_rclk3``, ``lane_ctrl3``, ``lane_data3``, ``lane_lock3``, ``lane_rst_n3``
     - 39
     - M4
     - 166.96 (``lane_rclk3``) and 167.15 to 170.70
   * - east
     - ``out_valid``, ``out_tag``, ``out_ready``, ``out_data``
     - 78
     - M4
     - 84.40 to 91.79
   * - east
     - ``ret_data``, ``ret_valid``, ``ret_ready``
     - 66
     - M4
     - 102.35 to 108.59
   * - north
     - ``reg_addr``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_wdata``, ``reg_rdata``
     - 79
     - M5
     - 96.97 to 104.46
   * - south
     - ``scan_mode``, ``core_rst_n``, ``scan_out``, ``scan_en``
     - 19
     - M5
     - 137.58 to 139.31
   * - south
     - ``scan_clk``, ``scan_in``, ``core_clk``
     - 18
     - M5
     - 155.53 (``scan_clk``), 155.72 to 157.16 and 157.55 (``core_clk``)

``core_clk`` enters below the core root, which stands in the macro-free channel nearest the centre of
the macro area (157.5, 74.1 um), as in ``ulrx``. Each lane clock enters north of its elastic buffer's
stretch, as in ``ulrx``. The nearest pins to a clock pin are ``scan_in[0]`` from ``scan_clk`` and
``lane_ctrl3[0]`` from ``lane_rclk3``, both at 0.192 um, the keep-out.

The outline differs from that of ulrx10's layout 8 (282.53 x 181.44 um, `ULRX10 layout record`_), so a
top built on that layout's views must place and route the block again.

Supply
------

The grid is ``ulrx``'s (``flow/pdn.tcl``) on ulrx10's outline: 14 pairs of M9 straps, 1.6 um wide, over
the core's height (2.15 to 181.45 um), a pair every 21.6 um, from VSS at 3.36 to 4.96 um and VDD at 5.96
to 7.56 um to VSS at 284.16 to 285.76 um and VDD at 286.76 to 288.36 um. They are the block's supply
pins, and the LEF gives each strap's place. The top lands its grid on every pair, as for ``ulrx``.

At the activity of the testbench's workload run (all ten streams, 71.1 us) ulrx10 draws 107.2 mW at TT by
the sign-off command's power check, 64.3 mW of it in the 22 macros, whose views are typical only: the
specification's fixed 54 mW (``power.macro_mw`` in the limits: four elastic buffers at 1 mW, four rings
and three tail stores at 4 mW, ten head holds and the tap store at 2 mW) and 10.3 mW from their Liberty
views. The specification sets ulrx10 no power goal.

=============================  ==========
group                          mW
=============================  ==========
macros                         64.3
registers (sequential)         19.1
clock trees                    11.0
logic (combinational)          12.8
total                          107.2
leakage, included above        2.9
=============================  ==========

By unit, with each macro in its unit (``make power-breakdown``): head holds 24.3 mW, canceller 20.3,
rings 19.8, derotator engines 19.6, lane ingress 7.3, stream readers 2.4, output 1.3, the rest under
1.2 each; the clock trees 9.9 and the hold buffers 0.1 mW apart.

The command's static IR analysis, with ideal supplies at the block's M9 pins, gives 1.11% (7.7 mV) on
VDD and 1.07% (7.5 mV) on VSS, both at a clock leaf buffer near (231.1, 29.4 um). The 3% limit for each
rail is shared between the levels, because their drops add, so the top's grid may drop at most the rest
to the M9 pins of each instance: 1.89% (about 13.2 mV) on VDD and 1.93% (about 13.5 mV) on VSS.

Clocks
------

``core_clk`` is the master clock, as in ``ulrx``, and the port budgets count from the mean arrival at
our registers, so the top brings the edge to each neighbour register that faces an east port at the
time it reaches our pin plus that mean. Arrivals are midway between early and late, from ``make
measure`` on the routed, extracted layout of the release run, each corner in a session of its own, with
the gated registers and the macro pins behind their gates among the sinks:

======  ==============  =========  ==========================  ======================
corner  all sinks (ps)  mean (ps)  port registers (ps)         macro clock pins (ps)
======  ==============  =========  ==========================  ======================
SS      275.4 to 304.0  290.5      283.4 to 296.8, mean 290.8  279.0 to 288.6
TT      208.2 to 229.6  219.2      214.1 to 225.9, mean 219.4  208.2 to 218.7
FF      169.8 to 189.8  181.0      176.5 to 188.5, mean 181.1  169.8 to 181.1
======  ==============  =========  ==========================  ======================

Only the SS figures are judged against the specification's window of 260 to 320 ps: the 23 gated
macro clock pins on ``core_clk``, the multiplier arrays' registers (280.1 to 298.8 ps) and the port
registers all lie at least 19.0 ps inside it, and the tree's skew is 28.6 ps. The core tree's branches
are balanced by the flow after the tree builder (``flow/clock_balance.tcl``), as in ``ulrx``. The lane
trees meet only their PHY. Their mean arrivals are 117.6 to 134.3 ps at SS, 85.1 to 98.2 ps at TT and
67.5 to 78.7 ps at FF, with at most 1.9 ps of skew. In shift mode ``scan_clk`` passes all five root
muxes, as in ``ulrx``. Its arrivals (``make scan-clock BLOCK=ulrx10``, routed and extracted, each corner
in a session of its own, 22,428 register and 27 macro clock pins), midway between early and late:

======  ====================  =========  ====================================
corner  core tree (ps)        mean (ps)  lane trees 0 to 3, means (ps)
======  ====================  =========  ====================================
SS      317.5 to 346.1        332.6      330.6, 338.0, 355.9, 371.9
TT      232.1 to 253.5        243.1      227.5, 230.6, 243.1, 256.4
FF      183.5 to 203.5        194.7      170.2, 171.9, 182.2, 193.1
======  ====================  =========  ====================================

Over all sinks ``scan_clk`` spreads 55.3 ps at SS, 30.0 at TT and 34.1 at FF, and each lane tree lies
within 1.9 ps. The tree stage levels the five trees' shift means with delay buffers at the lane roots'
scan inputs, on its estimates (376.6 to 415.9 ps in its log). The routed, extracted means differ by up
to 41.3 ps at SS, and the sign-off command's shift-mode hold check passes with them.

3.0's netlist holds 1,072 clock gates. A top that simulates the netlist with the kit's flop models,
which Verilator orders by their data within a time step, gives the flops a small clock-to-output delay,
as the block's own netlist runs do (20 ps). With flop models that store by non-blocking assignment, as
in the sign-off command's gate simulation, every run of the design bench passed on both netlists
without it in the release run. In Verilator the delay multiplied a run's time by 50 to 100 on the
netlist of layout 8 (`ULRX10 layout record`_), which was not measured again.

Scan test
---------

The block has 16 chains, as ``ulrx``: chains 0 to 3 are the lane chains on ``scan_in[0]`` to
``scan_in[3]``, chains 4 to 15 hold the core registers, stitched again by clock leaf after the tree, and
every chain starts and ends on the south edge. The scan shift simulation of the release run's final
netlist (``make scan-shift BLOCK=ulrx10``) traced and shifted every chain:

=======  ===================================  ======================================================
chains   clock in functional mode             flops per chain
=======  ===================================  ======================================================
0 to 3   ``lane_rclk0`` to ``lane_rclk3``     58
4 to 15  ``core_clk``                         1,845 or 1,846
=======  ===================================  ======================================================

The chains hold 22,382 scan flops in all. ``scan_en`` is the test enable of every clock gate, and all
1,072 gates take it from the port through buffers and inverter pairs only (``make scan-clock
BLOCK=ulrx10``). It must stay high for the whole shift, and ``scan_mode`` changes only while every clock
is stopped low, by the procedure of the ULRX integration notes, section Scan test. Capture is neither
timed nor simulated.

Return link order and the shortest symbol
-----------------------------------------

``ulrx10`` has three canceller lanes: streams 0 to 3 on lane 0, 4 to 7 on lane 1, and 8 and 9 on lane 2
(ULRX interface specification, section Return link). The equalizer rotates tails over the three lanes.
In the worst order, where every tail waits for the correction before it, a symbol needs 10 x (128 x 8 +
70) = 10,940 core cycles of canceller time, 1,265 samples, so the shortest ``L`` for that order is
1,266, since ``L`` is even. A stream with fewer than two taps enabled counts T as 1.25, because its head
leaves at the head queue's 0.8 samples a cycle, so ten such streams need 10 x (128 x 1.25 + 70) = 2,300
cycles. Tails rotated over the lanes keep up at 1,024 samples. The bench runs the worst order at 1,266
samples with no head-hold overflow (run worstorder).

At every setting ``L`` must be at least ``H`` + 32 (ULRX interface specification, section Streams).

The tap store holds one bank a stream: a taps packet takes effect at the stream's next tail, and no head
is corrected with mixed taps.

.. _Release 3.0 run: ../runs/release_3_0.rst
.. _ULRX10 layout record: ../runs/ulrx10_layout.rst
