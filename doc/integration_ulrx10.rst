ULRX10 integration notes
========================

``ulrx10`` is the ten-stream block of release 3.0: the RTL of ``ulrx`` at NSTREAM = 10, one flat ASAP7
block of 290.74 x 183.60 um (53,379 um2) that runs at 1.0625 GHz and holds 22 SRAM macros. It has the
ports, clocks, modes, port budgets, register port and resets of ``ulrx`` (ULRX integration notes,
sections Port budgets, Register port and Resets), and these notes give what differs. What the ports and
registers do is given in the ULRX interface specification, which states ``ulrx10`` wherever it differs.

These notes describe a candidate: release 3.0 has not passed a release run (release attempts of 3.0,
``runs/release_3_0_attempt.rst``). Its RTL mends the lane
handshake, the order of a lane drop against its write pointer, the down and realign flags of a stream
that reads behind, the canceller lanes' head rate and due heads (ULRX design review, DR30 to DR36), the
realign flags of a head that holds two realign vectors (DR44) and the body credit that a stopped stream
lost (DR48).
The mends add 1,042 um2 of cells, so the outline is derived again at 53% and comes to 290.74 x 183.60 um,
against layout 8's 282.53 x 181.44 um (51,262 um2). The fourth layout of the mended RTL (commit
e879a1c) has been measured only for its clock trees, Gray buses, utilization, slack and electrical limits
(layout record of 3.0, ``runs/layouts_3_0.rst``): registers' mean insertion 291.9 ps at SS, setup
+14.7 ps and hold +9.8 ps, with one slew miss at lane 3's clock mux. Unless stated otherwise, the layout figures below come from ulrx10's layout 8, the RTL before
the mends, which ``make eco gds BLOCK=ulrx10`` built at commit 3a58836 (ULRX10 layout record,
``runs/ulrx10_layout.rst``), and from the own checks and the sign-off command's checks run on it. They
will change with the new outline. Figures that pass through an SRAM rest on the macros' typical-only
views and are estimates.

Hand-off views
--------------

``make signoff`` writes the views into ``build/ulrx10/views``, as for ``ulrx``, with every name taken
from the block: ``ulrx10.gds``, ``ulrx10.lef`` (macro ``ulrx10``), ``ulrx10.v`` (module ``ulrx10``),
``ulrx10_SS.lib``, ``ulrx10_TT.lib`` and ``ulrx10_FF.lib`` (cell ``ulrx10``), ``ulrx10_SS.spef`` and so
on, and ``ulrx10_func_SS.sdc``, ``ulrx10_shift_SS.sdc`` and so on. The LEF macro, the Liberty cell, the
netlist module and the GDS cell are named apart from ``ulrx``, so both blocks can stand in one top. The
model's approximations are those of ``ulrx`` (ULRX integration notes, section Hand-off views).

``make views-check BLOCK=ulrx10`` reads them back as the top reads them. On the views of the layout of
commit 3a58836 it passed at every corner: the LEF macro and the GDS top cell are ``ulrx10``, 282.528 by
181.440 um, and on the ports without exceptions the model lies within 1.0 ps of the block at SS, 0.5 ps
at TT and 0.6 ps at FF, setup and hold.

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
     - 10.67 to 14.03, 33.04 (``lane_rclk0``) and 43.60 to 43.69
   * - west
     - lane 1: ``lane_data1``, ``lane_ctrl1``, ``lane_rclk1``, ``lane_lock1``, ``lane_rst_n1``
     - 39
     - M4
     - 53.87 to 57.23, 76.24 (``lane_rclk1``) and 76.81 to 76.91
   * - west
     - lane 2, as lane 1
     - 39
     - M4
     - 99.18 to 102.54, 121.60 (``lane_rclk2``) and 122.03 to 122.12
   * - west
     - lane 3: ``lane_rclk3``, ``lane_ctrl3``, ``lane_data3``, ``lane_lock3``, ``lane_rst_n3``
     - 39
     - M4
     - 164.80 (``lane_rclk3``) and 165.04 to 168.59
   * - east
     - ``out_valid``, ``out_tag``, ``out_ready``, ``out_data``
     - 78
     - M4
     - 83.24 to 90.64
   * - east
     - ``ret_data``, ``ret_valid``, ``ret_ready``
     - 66
     - M4
     - 90.83 to 97.07
   * - north
     - ``reg_addr``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_wdata``, ``reg_rdata``
     - 79
     - M5
     - 94.19 to 101.68
   * - south
     - ``scan_mode``, ``core_rst_n``, ``scan_out``, ``scan_en``
     - 19
     - M5
     - 138.73 to 140.46
   * - south
     - ``scan_clk``, ``scan_in``, ``core_clk``
     - 18
     - M5
     - 153.80 (``scan_clk``), 154.00 to 155.44 and 155.82 (``core_clk``)

``core_clk`` enters below the core root, which stands in the macro-free channel nearest the centre of
the macro area (155.8, 73.8 um), lane 0's logic channel. Each lane clock enters north of its elastic
buffer's stretch, as in ``ulrx``. The floorplan check on layout 8 reports the nearest pin to a
clock pin at 0.192 um (``scan_in[0]`` from ``scan_clk``), the keep-out.

Supply
------

The grid is ``ulrx``'s (``flow/pdn.tcl``) on the new outline: 13 pairs of M9 straps, 1.6 um wide, over
the core's height (2.15 to 179.29 um), a pair every 21.6 um, from VSS at 3.36 to 4.96 um and VDD at 5.96
to 7.56 um to VSS at 262.56 to 264.16 um and VDD at 265.16 to 266.76 um. They are the block's supply
pins, and the LEF gives each strap's place. The top lands its grid on every pair, as for ``ulrx``.

At the activity of the testbench's workload run (all ten streams, 71 us) ulrx10 draws 106.6 mW at TT by
the sign-off command's power check on layout 8 (commit 3a58836, run at commit ab9c9db's configuration),
64.3 mW of it in the 22 macros, whose views are typical only: the specification's fixed 54 mW
(``power.macro_mw`` in the limits: four elastic buffers at 1 mW, four rings and three tail stores at
4 mW, ten head holds and the tap store at 2 mW) and 10.3 mW from their Liberty views. The specification
sets ulrx10 no power goal.

=============================  ==========
group                          mW
=============================  ==========
macros                         64.3
registers (sequential)         18.6
clock trees                    11.0
logic (combinational)          12.7
total                          106.6
leakage, included above        2.9
=============================  ==========

By unit, with each macro in its unit (``make power-breakdown``): head holds 24.1 mW, canceller 20.3,
derotator engines 19.6, rings 19.5, lane ingress 7.3, stream readers 2.3, output 1.3, the rest under
1.2 each; the clock trees 10.0 and the hold buffers 0.1 mW apart.

The command's static IR analysis, with ideal supplies at the block's M9 pins, gives 1.01% (7.1 mV) on
VDD, at a ring macro, and 0.87% (6.1 mV) on VSS. The 3% limit for each rail is shared between the
levels, because their drops add, so the top's grid may drop at most the rest to the M9 pins of each
instance: 1.99% (about 13.9 mV) on VDD and 2.13% (about 14.9 mV) on VSS.

Clocks
------

``core_clk`` is the master clock, as in ``ulrx``, and the port budgets count from the mean arrival at
our registers, so the top brings the edge to each neighbour register that faces an east port at the
time it reaches our pin plus that mean. Arrivals are midway between early and late, from ``make
measure`` on the routed, extracted layout of commit 3a58836, each corner in a session of its own, with
the gated registers and the macro pins behind their gates among the sinks:

======  ==============  =========  ==========================  ======================
corner  all sinks (ps)  mean (ps)  port registers (ps)         macro clock pins (ps)
======  ==============  =========  ==========================  ======================
SS      276.9 to 302.5  290.2      286.7 to 297.5, mean 292.6  276.9 to 286.3
TT      203.8 to 227.9  218.9      218.0 to 225.3, mean 220.9  203.8 to 213.3
FF      163.8 to 190.5  181.0      177.6 to 188.0, mean 183.1  163.8 to 175.2
======  ==============  =========  ==========================  ======================

Only the SS figures are judged against the specification's window of 260 to 320 ps: the 23 gated
macro clock pins on ``core_clk``, the multiplier arrays' registers (282.1 to 302.5 ps) and the port
registers all lie at least 16.9 ps inside it, and the tree's skew is 25.5 ps. The core tree's branches
are balanced by the flow after the tree builder (``flow/clock_balance.tcl``); ``ulrx``'s tree is not.
The lane trees meet only their PHY; their mean arrivals are 133.0 to 138.0 ps at SS, 97.6 to 101.1 ps
at TT and 78.7 to 81.2 ps at FF, with at most 4.1 ps of skew. In shift mode ``scan_clk`` passes all
five root muxes, as in ``ulrx``. Its arrivals on layout 8 (``make scan-clock BLOCK=ulrx10``, routed and
extracted, each corner in a session of its own; 20,859 register and 27 macro clock pins), midway
between early and late:

======  ====================  =========  ====================================
corner  core tree (ps)        mean (ps)  lane trees 0 to 3, means (ps)
======  ====================  =========  ====================================
SS      307.5 to 333.1        320.8      323.6, 343.1, 296.4, 361.4
TT      221.4 to 245.5        236.5      225.9, 241.6, 211.1, 250.7
FF      174.0 to 200.7        191.2      171.0, 184.9, 164.7, 189.7
======  ====================  =========  ====================================

Over all sinks ``scan_clk`` spreads 66.3 ps at SS, 40.8 at TT and 36.9 at FF; each lane tree within
4.1 ps. The tree stage levels the five trees' shift means with delay buffers at the lane roots' scan
inputs, on its estimates (366.8 to 409.9 ps in its log); the routed, extracted means differ by up to
65 ps at SS, and the sign-off command's shift-mode hold check passes with them.

Layout 8's netlist holds 967 clock gates, and the synthesis of the mended RTL 1,069. A top that simulates
the netlist with the kit's flop models, which Verilator orders by their data within a time step, gives
the flops a small clock-to-output delay, as the block's own netlist runs do (20 ps). With flop models
that store by non-blocking assignment, as in the sign-off command's gate simulation, every run of the
design bench passed on both netlists without it; in Verilator the delay multiplied a run's time by 50 to
100 on this netlist.

Scan test
---------

The block has 16 chains, as ``ulrx``: chains 0 to 3 are the lane chains on ``scan_in[0]`` to
``scan_in[3]``, chains 4 to 15 hold the core registers, stitched again by clock leaf after the tree, and
every chain starts and ends on the south edge. The scan shift simulation of the final netlist of commit
3a58836 (``make scan-shift BLOCK=ulrx10``) traced and shifted every chain:

=======  ===================================  ======================================================
chains   clock in functional mode             flops per chain
=======  ===================================  ======================================================
0 to 3   ``lane_rclk0`` to ``lane_rclk3``     57
4 to 15  ``core_clk``                         1,715 or 1,716
=======  ===================================  ======================================================

On layout 8 the chains hold 20,817 scan flops in all. ``scan_en`` is the test enable of every clock gate:
on layout 8 all 967 gates take it from the port through buffers and inverter pairs only (``make
scan-clock BLOCK=ulrx10``). It must stay high for the whole shift, and ``scan_mode`` changes only while
every clock is stopped low, by the procedure of the ULRX integration notes, section Scan test. Capture is
neither timed nor simulated.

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
