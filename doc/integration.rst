ULRX integration notes
======================

ULRX is one flat ASAP7 block of 254.02 x 164.16 um (41,699 um2) that runs at 1.0625 GHz and holds 19 SRAM
macros. It sits between the SerDes PHY on its west edge and the equalizer on its east edge. The baseband
top carries three instances, one for each sector. What the ports and registers do is given in the ULRX
interface specification. The ten-stream block of release 3.0, ``ulrx10``, has integration notes of its own
(ULRX10 integration notes), which give where it differs from these.

These notes describe release 3.0. It has the ports and the register map of release 2.0, and ``ID``
still reads revision 02. It mends the lane handshake, the order of a lane drop against its write
pointer, the down and realign flags of a stream that reads behind, the canceller lanes' head rate and
due heads (ULRX design review, DR30 to DR36), the realign flags of a head that holds two realign vectors
(DR44) and the body credit that a stopped stream lost (DR48). The elastic buffers read on demand, and
each read clock pin is driven by a clock gate opened by the read enable (ULRX design plan, section Clock
gates). The macro clock pins are clocked about 9 ps ahead of the registers, timing repair may use the
kit's delay cells for hold, and cells with setup slack to spare go back from SLVT to RVT or LVT. The
outline is derived from the 3.0 synthesis at 53% and comes to 254.02 x 164.16 um (41,699 um2), within
the specification's ceiling of 41,700 um2 for the cells of 3.0 (ULRX design plan, section Floorplan).

The layout figures below come from the release run of ``make signoff`` at commit fd3450a, which built
the block from a fresh clone and signed it off with SIGNOFF PASS at the release bars
(`Release 3.0 run`_): setup slack +10.3 ps at SS, hold slack +9.1 ps at FF and 87.36 mW at TT. The
hand-off views and their read-back, the pin spans, the supply straps, the clock and ``scan_clk``
arrivals, the scan chains, the clock gates, the power and the static IR drop were all taken in that
run. Figures that pass through an SRAM rest on the macros' typical-only views and are estimates.

Hand-off views
--------------

``make signoff`` writes ulrx's views into ``build/flow/views`` (``make views`` with
``KEEP_LAYOUT=1``, as ``make signoff`` calls it). Each corner's timing model is written in a session that
has only that corner's libraries loaded. With several corners loaded, the fast model would take the slow
clock-to-output, which hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``ulrx.gds``
     - standard cells and routing. The SRAM macros are black boxes with their LEF pins, because the kit's
       macros have no layout.
   * - abstract
     - ``ulrx.lef``
     - outline, pins, supply straps and routing blockages
   * - netlist
     - ``ulrx.v``
     - the final netlist, with scan chains, clock gates, port buffers and clock trees
   * - timing model
     - ``ulrx_SS.lib``, ``ulrx_TT.lib``, ``ulrx_FF.lib``
     - port arcs of the functional mode, one library per corner (``ulrx_SS`` and so on)
   * - parasitics
     - ``ulrx_SS.spef``, ``ulrx_TT.spef``, ``ulrx_FF.spef``
     - extracted at each corner with the kit's one set of extraction rules
   * - constraints
     - ``ulrx_func_SS.sdc``, ``ulrx_shift_SS.sdc`` and so on
     - the block's constraints for each mode and corner, without the ports' driving cell

The hand-off SDC stands alone and reads no other file. A port delay that counts from our mean clock
arrival is written as a number from the clock port, so it carries that corner's insertion delay and the
SDC differs by corner. A top that uses the abstract reads ``ulrx.lef`` for placement and routing and the
one Liberty file of the corner being timed. A top that times flat reads the netlist, the SPEF of its
corner and the SDC of each mode at that corner.

``make views-check`` reads the views back as the top reads them. It builds a scratch top that holds one
instance from the LEF and each corner's Liberty, with a register on each side of the east ports, and
compares every port arc of the timing model with the block's own port timing on the routed database at
that corner. On the views of the release run it passed at every corner, with the LEF macro and the GDS
top cell at 254.016 by 164.160 um:

======  ========================================  ========================================
corner  ports compared                            largest difference, model against block
======  ========================================  ========================================
SS      226 inputs, 78 outputs, setup and hold    0.8 ps
TT      226 inputs, 78 outputs, setup and hold    0.4 ps
FF      226 inputs, 78 outputs, setup and hold    0.5 ps
======  ========================================  ========================================

The ports with exceptions, the clock ports, ``scan_en`` and ``scan_mode`` are not compared
(`Hand-off views of the release layout`_).

The model is an approximation in three ways:

- It holds no timing exception. The register port's bounds, the reset and lock inputs' bounds and the
  false paths to ``scan_out`` are timed as plain ``core_clk`` or lane clock arcs. The model is tighter
  than the block at ``reg_rdata``, ``reg_ack``, ``reg_addr``, ``reg_wdata`` and ``reg_write``, it times
  ``scan_out`` where the block has a false path, and it is looser at ``lane_lockN``, ``lane_rst_nN``,
  ``core_rst_n`` and ``reg_req``. At SS the model's slack is about 315 ps below the block's at
  ``reg_rdata`` and ``reg_ack`` and about 725 ps below at the address, data and write inputs, and it is
  about 215 to 220 ps above at ``core_rst_n`` and ``reg_req`` and 7.1 ns above at the lane resets and
  locks. The top applies the hand-off SDC's exceptions to these ports.
- Its clock-to-output arcs carry no OCV derate, while its setup and hold arcs do. The top must apply
  its own 5% derate to the model's cell delays. Without it the outputs read 22 to 28 ps optimistic at SS
  on the layout of the third whole sign-off run (`Hand-off views of the release layout`_). This was
  not measured again on 3.0's layout.
- Its arcs through the SRAMs come from typical-only macro views. Only the clock ports reach an SRAM
  through the model's arcs, at its clock pin; no data port's arc passes through a macro.

The model covers the functional mode alone. Shift mode is timed at the top from the netlist, the SPEF and
the shift SDC.

Pins
----

Pins are placed by ``flow/pins.tcl`` from the floorplan. Pins on the west and east edges are on M4 and
pins on the north and south edges on M5. A span is given in um from the die's south-west corner, along
the edge: from south to north on the west and east edges, from west to east on the north and south
edges. The LEF gives each pin's exact place.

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
     - 8.46 to 11.82, 30.88 (``lane_rclk0``) and 32.27 to 32.36
   * - west
     - lane 1: ``lane_data1``, ``lane_ctrl1``, ``lane_rclk1``, ``lane_lock1``, ``lane_rst_n1``
     - 39
     - M4
     - 47.34 to 50.70, 69.76 (``lane_rclk1``) and 70.19 to 70.28
   * - west
     - lane 2, as lane 1
     - 39
     - M4
     - 88.43 to 91.79, 110.80 (``lane_rclk2``) and 111.28 to 111.37
   * - west
     - lane 3: ``lane_rclk3``, ``lane_ctrl3``, ``lane_data3``, ``lane_lock3``, ``lane_rst_n3``
     - 39
     - M4
     - 149.68 (``lane_rclk3``) and 149.87 to 153.42
   * - east, south half
     - ``out_valid``, ``out_tag``, ``out_ready``, ``out_data``
     - 78
     - M4
     - 74.60 to 82.00
   * - east, north half
     - ``ret_data``, ``ret_valid``, ``ret_ready``
     - 66
     - M4
     - 82.96 to 89.20
   * - north
     - ``reg_addr``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_wdata``, ``reg_rdata``
     - 79
     - M5
     - 106.00 to 113.48
   * - south
     - ``scan_mode``, ``core_rst_n``, ``scan_out``, ``scan_en``
     - 19
     - M5
     - 89.10 to 90.83
   * - south
     - ``scan_clk``, ``scan_in``, ``core_clk``
     - 18
     - M5
     - 94.28 (``scan_clk``), 94.48 to 95.92 and 96.25 (``core_clk``)

Every bus lies in one piece with its bits in index order, the lowest index to the south on the west and
east edges and to the west on the north and south edges. The ports keep release 2.0's edges and their
sequence along each edge, which the table lists in order (``flow/settings.tcl`` declares it and the
floorplan check holds it). Each lane takes its quarter of the west edge, lane 0 in the south. The stretch
in front of each elastic buffer, with its 1.08 um halo, carries no pin (11.88 to 30.84 um for lane 0).
Each lane clock enters on the first track north of that stretch, beside the buffer's clock pins, with
the lane's lock and reset pins north of it. The output port is beside the output register and the
return link beside its receiver. The register port lies in the middle third of the north edge, above
the register block, with ``reg_addr[1:0]`` at the start of their bus.

``core_clk`` is fixed below its root mux, which stands in the macro-free channel nearest the centre of
the macro area (96.27, 70.38 um), and ``scan_clk`` about 2 um west of it, with the 16 scan inputs between
them. No pin lies within four tracks (0.192 um) of a clock pin, the pin placer's minimum distance of two
tracks and two more. The nearest are ``scan_in[0]`` at 0.192 um from ``scan_clk``, ``lane_ctrl3[0]`` at
0.192 um from ``lane_rclk3`` and ``scan_in[15]`` at 0.336 um from ``core_clk``. The other south ports
lie between the sample-ring macros and the head-hold macros, where no macro stands on the edge.

Changes from release 2.1. The outline grew from 248.40 x 159.84 um to 254.02 x 164.16 um. The buses and
clocks of lanes 0 and 1 keep their places, and the other pins moved along their edges, furthest
``core_clk``, ``scan_clk`` and ``scan_in``, which moved 27.9 um west with the core root (``core_clk``
from 124.19 to 96.25 um, 2.1's places as measured on the layout of the `Release 2.1 run`_). No pin
changed edge, layer or place in its edge's sequence. A top built on the views of 2.1 or an earlier
release must place and route the block again.

Every port meets a buffer of its own inside the block before any logic, except ``reg_addr[1:0]``, which
have no load.

Placing the three instances
---------------------------

The three instances are one design, with the same views. Only their connections differ. Each instance has
its own four lane clocks from its PHY lanes, and separate resets, register port and 16 scan chains.
``core_clk`` comes from the same baseband PLL for all three. The ``ID`` register reads the same in every
instance, so software tells the sectors apart by the top's address map.

Each instance should face its PHY lanes with its west edge and its equalizer with its east edge. The
register port is on the north edge and the clocks, reset and scan ports on the south. The die has a
2.16 um margin between its edge and the core rows, and no halo of its own is defined. Every edge carries
pins, so the top keeps a routing channel on each edge that it routes to. The block has not been placed in
a top, so no spacing, abutment or mirrored placement has been checked.

Supply
------

The grid has rails on M1 and M2 and straps on M5 to M9 (``flow/pdn.tcl``). The block's supply pins are its
M9 straps. They run vertically over the core's height (2.15 to 162.01 um), 1.6 um wide, in VDD and VSS
pairs with 1.0 um between them, a pair every 21.6 um (offset 2.0 um in ``flow/pdn.tcl``). The 12 pairs
stand where they stood in release 2.1, from VSS at 3.36 to 4.96 um and VDD at 5.96 to 7.56 um to VSS at
240.96 to 242.56 um and VDD at 243.56 to 245.16 um, and only their length changed with the outline. The
LEF gives each strap's place. The top's grid must land on every pair. The kit's only layer above M9 is
the pad layer, so the top either drops vias onto the straps from above or runs its own M9 straps in line
with ours, on the same pitch and offset.

The sign-off command's static IR analysis puts ideal supplies at the block's M9 pins, at the workload's
power. On 3.0's layout it gives 0.95% (6.6 mV) on VDD, at lane 1's elastic buffer, and 0.86% (6.0 mV) on
VSS, at lane 2's, at 87.36 mW. The 3% limit for each rail is shared between the levels, because their
drops add, so the top's grid may drop at most the rest of the 3% to the M9 pins of each instance: 2.05%
(about 14.3 mV) on VDD and 2.13% (about 14.9 mV) on VSS.

Clocks
------

``core_clk`` is the master clock and is shared with the neighbours. The port budgets below count from its
mean arrival at our registers. The top's tree must therefore bring the edge to each neighbour register
that faces a ULRX port at the time it reaches our pin plus our mean insertion delay. Insertion delays are
taken midway between early and late arrival, from ``make measure`` on the routed, extracted layout of
the release run, each corner in a session of its own. The gated registers and the macro pins behind
their gates are sinks like any other and are counted below.

======  ==============  =========  ==========================
corner  all sinks (ps)  mean (ps)  port registers (ps)
======  ==============  =========  ==========================
SS      274.5 to 302.1  289.3      283.3 to 299.7, mean 289.9
TT      201.4 to 224.2  214.1      208.8 to 221.3, mean 214.7
FF      158.7 to 182.2  173.4      168.6 to 178.8, mean 174.0
======  ==============  =========  ==========================

Only the SS figures are judged against the specification's window of 260 to 320 ps. The 20 macro clock
pins on ``core_clk`` arrive at 278.7 to 283.7 ps at SS, 8.7 ps ahead of the registers on average, and at
158.7 to 168.2 ps at FF. The core tree's branches are balanced by the flow after the tree builder
(``flow/clock_balance.tcl``).

The lane clocks meet only their PHY. Their input window counts from the clock at our pin, so the lane trees
need no balancing at the top. Their mean arrivals are 133.3 to 144.2 ps at SS, 97.5 to 104.5 ps at TT
and 78.3 to 82.7 ps at FF, and no lane tree spreads over more than 10.0 ps. In shift mode ``scan_clk``
passes all five root muxes. The hand-off shift SDC of each corner counts the scan ports from a core
register near the mean arrival, which ``scan_clk`` reaches at 278.4 to 329.8 ps at SS (early to late),
203.6 to 240.6 ps at TT and 162.5 to 191.2 ps at FF, as the header of each file states.

3.0's netlist holds 836 clock gates. A top that simulates the netlist without delays must give the flops
a small clock-to-output delay, as the block's own netlist runs do (20 ps). Without it a gated clock rises
one event after the registers that open its gate have changed, so the gated macros and banks take the
next cycle's address and select, and shift loses a bit at every link into a gated flop.

Port budgets
------------

These are the budgets of the ``func`` and ``shift`` SDC. Every input is assumed to be driven by a BUFx4
(RVT) and every pin to carry 5 fF. Wire at the top beyond that counts against the budget.

=========================================================  ==========================  =============  ======================
ports                                                      against                     outside        inside
=========================================================  ==========================  =============  ======================
``out_ready``, ``ret_valid``, ``ret_data``                 ``core_clk``, our mean      0 to 430 ps    483 ps
``out_valid``, ``out_data``, ``out_tag``, ``ret_ready``    ``core_clk``, our mean      0 to 470 ps    443 ps
``lane_dataN``, ``lane_ctrlN``                             ``lane_rclkN``, our pin     0.4 to 3.3 ns  4,676 ps
``lane_lockN``, ``lane_rst_nN``, ``core_rst_n``            asynchronous                               941 ps
``reg_req``, ``reg_ack``, ``reg_rdata``                    asynchronous                               941 ps
``reg_addr``, ``reg_wdata``, ``reg_write``                 asynchronous                               1,882 ps
``scan_in`` in ``func``                                    lane clock or ``core_clk``  0 to 430 ps    483 ps on ``core_clk``
every port in ``shift``                                    ``scan_clk``, our mean      0 to 3.0 ns    6,972 ps
=========================================================  ==========================  =============  ======================

For the outputs the outside delay is spent in the neighbour. For a clocked port the inside figure is the
clock period less the outside delay and the clock's setup uncertainty (28 ps, or 160 ps on the lane
clocks), before the library setup time and the 5% derate. For an asynchronous port it is the SDC's bound
on the path inside the block, and there is no hold check.

For the east ports the budgets assume a neighbour register on ``core_clk`` whose clock arrives with our
mean, as under Clocks. The zero minimum delays mean that our hold figures assume no delay on the
neighbour's side. Any skew between the two trees at the top must then be covered by the 8 ps hold
uncertainty or by the top's own hold check. The lane window is at our pins, so the top's wires between PHY
and block are inside it.

Register port
-------------

The port is a four-phase handshake (ULRX interface specification, section Register port):

1. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises ``reg_req``.
2. The block synchronizes ``reg_req`` in two stages, samples the address, data and write bit two cycles
   after it first sees the synchronized request, and one cycle later raises ``reg_ack`` with ``reg_rdata``.
3. Once ``reg_ack`` has risen, the host may change the address and data, and lowers ``reg_req``.
4. The block lowers ``reg_ack`` once it sees the synchronized request low.

``reg_ack`` rises on the sixth ``core_clk`` edge, counting from the edge that first captures ``reg_req``.

The address, data and write bit have a bound of two core periods (1,882 ps) from the pins to their
register, and no hold check. They are stable while ``reg_req`` is high and are sampled two cycles after the
synchronized request, so they need only arrive within two periods. The host must present them at our pins
no later than ``reg_req`` and hold them until ``reg_ack`` rises. ``reg_rdata`` and ``reg_ack`` are written
on the same edge and both have a bound of one core period (941 ps) to the pins, with no lower bound. Read
data has therefore settled by the time the host's synchronizer passes ``reg_ack``, and it holds until the
next access or a core reset.

Firmware must program ``SYMBOL`` with ``L`` of at least ``H`` + 32 (ULRX interface specification,
section Streams). Shorter symbols bring heads faster than a canceller lane releases them, and the return
link can then stop for good.

Resets
------

Each domain has one reset synchronizer on its own clock, and a reset acts only while that clock runs
(ULRX interface specification, section Resets). A reset must stay low for at least three edges of its
clock, which are the two synchronizer stages and the register behind them.

.. list-table::
   :header-rows: 1

   * - domain
     - reset
     - effect
   * - core
     - ``core_rst_n`` low, acting two ``core_clk`` edges after the pin
     - every core register and register bit reset, every lane down and every stream disabled.
       ``out_valid`` and ``ret_ready`` are low. ``ret_ready`` stays low after the reset until the edge given
       in the ULRX interface specification, section Return link.
       ``reg_ack`` never rises during the reset.
   * - lane N
     - ``lane_rst_nN`` low or ``lane_lockN`` low, through the lane's synchronizer on ``lane_rclkN``
     - lane N alone goes down and its words are dropped. Streams on antenna N get zero samples, flagged
       down, until the lane rejoins at a marker.

At power-up, ``core_clk`` runs while ``core_rst_n`` is low. A lane clock may start at any time after the
core reset, with its lock high or low. Each lane joins once its clock runs with ``lane_lockN`` and
``lane_rst_nN`` high and the core's reset request has been answered through the lane's own synchronizer
(ULRX design plan, section Resets). Lanes within the 12-word skew are released together. The host then
writes the configuration and the stream enables in ``CONTROL``. The equalizer sends each stream's taps
before its first tail and restarts with a header after a core reset. A lane clock that stops while its
lock is high is caught by the watchdog, not by a reset.

After a lane error the handshake takes about 77 core cycles, about nine lane words, against about 51 in
release 2.1, and the lane joins at the next marker after it. The same handshake runs while a lane reset
or a loss of lock lasts, and the lane joins at the first marker after its ready has risen again. A lane
reset or a loss of lock sets no ``ERROR`` bit.

The block keeps the latest eight realign vectors and the latest eight down stretches of each lane, and
each head keeps the positions of two realign vectors. A stream can read up to 448 samples behind before its
ring overruns, so the realign flags, and the down flags of a stream that reads far behind, are exact only
if the PHY sends its multiframe markers 64 or more samples apart (ULRX interface specification, section
Stream output).

Power
-----

At the activity of the testbench's workload run (71.3 us) the block draws 87.36 mW at TT by the sign-off
command's power check in the release run, 55.1 mW of it in the 19 macros, whose views are typical only:
the specification's fixed 46.0 mW and 9.1 mW from their Liberty views. Each of the three instances draws
that at the same activity, 262.1 mW in all. The design plan sets release 2.1 a goal of at most
92.0 mW (ULRX design plan, section Power), and the sign-off command holds 3.0 to it as well. The top's IR
budget takes the figure above for each instance.

=============================  ==========
group                          mW
=============================  ==========
macros                         55.1
registers (sequential)         14.4
clock trees                    7.9
logic (combinational)          10.0
total, one instance            87.4
leakage, included above        2.5
=============================  ==========

Scan test
---------

The block has 16 chains. Chains 0 to 3 are the lane chains, one for each lane clock's registers, on
``scan_in[0]`` to ``scan_in[3]``. Chains 4 to 15 hold the core registers. After the clock tree is built
the chains are stitched again by clock leaf, so that flops driven by the same tree buffer or clock gate
follow one another. The core leaves are taken in order of x, and a leaf is split only where one chain ends
and the next begins. Every chain starts and ends on the south edge. No chain ends on a register that
another domain synchronizes. Synchronizer first stages are not scan flops.

=======  ===================================  ======================================================
chains   clock in functional mode             flops per chain
=======  ===================================  ======================================================
0 to 3   ``lane_rclk0`` to ``lane_rclk3``     58
4 to 15  ``core_clk``                         1,405 or 1,406
=======  ===================================  ======================================================

On 3.0's layout the chains hold 17,097 scan flops in all.

The test enable of every clock gate is ``scan_en``, so shift clocks every flop. On 3.0's layout all 836
gates, the four of the elastic buffers' read clocks among them, take ``scan_en`` from the port through
buffers and inverter pairs only (``make scan-clock``). ``scan_en`` must therefore stay high for the whole
shift.

Each root clock mux is an AO22 with an inverter on its select, not a glitch-free mux. ``scan_mode`` must
therefore change only while every clock is stopped low. With both inputs of the AO22 low, its output stays
low through the change. The procedure is:

1. Stop ``core_clk``, the four lane clocks and ``scan_clk`` low at the block's pins.
2. Raise ``scan_mode`` and ``scan_en`` together.
3. Shift on ``scan_clk`` at up to 100 MHz, with the port budgets of the ``shift`` mode.
4. Stop ``scan_clk`` low, lower ``scan_mode`` and ``scan_en``, and start the functional clocks.
5. Reset the core and every lane as at power-up, since the registers hold scan data.

Only shift is a timed mode. A capture cycle (``scan_mode`` 1, ``scan_en`` 0), in which the gates follow
their functional enables, is neither timed nor simulated. The scan shift simulation through all 16 chains
of 3.0's final netlist passed in the release run.

.. _Whole sign-off runs: ../runs/signoff_runs.rst
.. _First routed layout: ../runs/first_route.rst
.. _Clock trees at the specification's insertion window: ../runs/clock_trees.rst
.. _First placement at full size: ../runs/first_placement.rst
.. _Hand-off views of the release layout: ../runs/views.rst
.. _Release 2.1 run: ../runs/release_2_1.rst
.. _Release 3.0 run: ../runs/release_3_0.rst
