Runs
====

Layout runs of the block, newest last. Slack is for ``core_clk`` in the ``func`` mode at the SS corner
(0.63 V, 100 C) with 5% OCV, the SRAMs' 10% derate and the setup and hold uncertainties in. Before the
clock tree the clocks are ideal, and every figure up to global routing rests on estimated wires. The
SRAM models are typical-only, so every figure that passes through a macro is an estimate.

``layout.png`` is written by ``make picture`` from the latest placed design.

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
   * - first placement, RTL before design.json (77,417 cells)
     - placed
     - +17.7
     - 0
     - +3.9
     - 0.0996
     - not routed
     - 21,777 (54%)
   * - ``make place``, design.json RTL (77,694 cells)
     - placed
     - -13.2
     - -13.2
     - +5.1
     - 0.0994
     - not routed
     - 21,880 (54%)
   * - pin channels blocked during global placement (`pin_channels.rst`_)
     - placed
     - -85.6
     - -1,637.7
     - +5.8
     - 0.0994
     - not routed
     - 21,797 (54%)
   * - pin channels as partial blockages
     - failed at legalization
     -
     -
     -
     -
     -
     -
   * - pin channels left open, held by the floorplan check (`first_placement.rst`_)
     - placed
     - +26.5
     - 0
     - +6.2
     - 0.0994
     - not routed
     - 21,797 (54%)
   * - ``make ci`` on a later RTL (76,746 cells)
     - placed
     - -9.7
     - -14.0
     - +5.3
     - 0.0986
     - not routed
     - 21,770 (54%)
   * - clock tree and repair on the 77,139-cell placement, SS only (`first_placement.rst`_)
     - clock tree
     - +17.9
     - 0
     - +13.3
     - not routed
     - not routed
     - not measured

.. _pin_channels.rst: pin_channels.rst
.. _first_placement.rst: first_placement.rst
