First routed layout
===================

The frozen RTL (77,600 cells after synthesis) was taken through ``make gds``: floorplan, placement,
the clock trees of `clock_trees.rst`_, global and detailed routing on M2 to M7, the ECO stage with
fill, and the GDS merge. Timing in the flow is at SS and FF, in the ``func`` and ``shift`` modes.

Flow
----

- ``flow/route.tcl`` routes globally, repairs slew, setup (10 ps margin) and hold (15 ps margin) on
  the global routes, places the repair cells and routes again, then routes in detail. The database
  and DEF are written before extraction, which would drop the router's patches, and the extracted
  SPEF is written beside them.
- ``flow/eco.tcl`` reads the routed database with that SPEF. Setup misses would be mended by sizing
  alone and hold misses by delay cells, with an incremental route of the touched nets. It then fills
  every row gap, with fillers of each threshold voltage, and writes ``final.def``, ``final.odb`` and
  ``final.v``.
- ``flow/merge_gds.py`` streams ``final.def`` with the platform's layer map and replaces each cell
  by the kit's layout, keeping cells as instances. The SRAM macros have no layout and stay black
  boxes.

Results
-------

Four routed layouts were made, each from the RTL at freeze: the first without port buffers, the
second with them (see below), the third with the scan chains kept off the crossings' sources, the
fourth (final) with the scan enable's tree repaired for slew (`signoff_runs.rst`_). Global routing ended without overflow each time. Detailed routing started at
about 6,300 violations and was clean after the fifth pass (15 s on 8 threads). Nothing was left for
the ECO stage to mend::

    eco: before, setup 34.1 ps, hold 13.4 ps, limits met
    eco: after, setup 34.1 ps, hold 13.4 ps

==============================================  ===============  ===============  ===============
figure                                          first            port buffers     final
==============================================  ===============  ===============  ===============
WNS, core_clk, SS, extracted (ps)               +26.5            +24.2            +34.1
worst hold, SS and FF, both modes (ps)          +13.6            +14.1            +13.4
router violations                               0                0                0
wire length, signal nets (um)                   not recorded     511,629          501,567
utilization, routed (start 53.4%)               55.7%            55.4%            55.5%
SLVT share                                      4.0%             5.9%             6.7%
hold buffers (tree stage, route stage)          not recorded     3,359, 640       3,420, 596
core_clk insertion, all sinks (ps)              not measured     272.0 to 305.1   264.7 to 299.9
core_clk mean insertion (ps)                    not measured     288.4            283.9
lane trees' largest skew (ps)                   not measured     13.6             14.5
Gray buses, worst path delay and skew (ps)      not measured     253.3, 15.4      240.9, 17.3
==============================================  ===============  ===============  ===============

The insertion delays and Gray-bus figures are ``make clock-trees`` and ``make gray-buses`` on the
final DEF, in a fresh session with extracted parasitics. Of the final layout::

    tree        group       sinks     min     max    mean   skew
    core_clk    macro          20   264.7   299.9   276.5   35.3
    core_clk    multiplier   1630   276.3   293.1   285.6   16.8
    core_clk    port          240   279.1   291.6   287.0   12.5
    core_clk    register    13672   275.4   293.1   283.7   17.7
    core_clk    all         15562   264.7   299.9   283.9   35.3
    lane_rclk0  all            61   131.4   144.4   143.2   13.0
    lane_rclk3  all            61   131.7   146.2   145.2   14.5

    bus                                          delay min delay max   skew
    g_lane[1] write_gray[5:0] to stage_meta          229.8     240.9   11.7
    g_lane[2] write_gray[5:0] to stage_meta          178.4     195.2   17.3

The lowest macro clock pin is 5 ps inside the window. The core root's delay buffers stop once the
registers' mean is within 12 ps of 290 ps, and the last layout stopped at 280 ps, which leaves the
earliest macros close to the lower bound. Choosing the root buffer's strength as for the macros would
centre the tree better.

Timing sign-off on the layout before port buffers
-------------------------------------------------

``make signoff-timing`` (slack, electrical, clocks) on the first layout passed all 36 slack items and
failed one electrical item::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 113 ports meet logic with no buffer or pad between: lane_ctrl0[0], ...

``flow/place.tcl`` now puts a buffer on every port after the first global placement
(``buffer_ports``), and one on each input that a mode holds by case analysis (``scan_clk``,
``scan_en``, ``scan_mode``), which ``buffer_ports`` passes over. The clocks check of that run was
stopped after 30 minutes, once the next layout was ready.

.. _clock_trees.rst: clock_trees.rst
.. _signoff_runs.rst: signoff_runs.rst
