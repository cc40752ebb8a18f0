Clock trees at the specification's insertion window
===================================================

The first tree (`first_placement.rst`_) reached the registers 340 to 355 ps after the core clock
port, above the specification's window of 260 to 320 ps. The runs below brought the core tree into
the window, levelled the macros with the registers and levelled the five trees in shift mode.
Figures are at SS, midway between early and late arrival, as ``scripts/clock_trees.tcl`` measures
them. Until routing they rest on estimated wires.

Buffer threshold voltage
------------------------

The tree builder's report (CTS-0901) on one placement (77,139 cells), the same in every row but
the buffers and the root:

=========================================================  =================  =========
tree                                                       core latency (ps)  skew (ps)
=========================================================  =================  =========
RVT buffers, root mux copied by the tree builder           340.1 to 355.3     15.2
SLVT buffers                                               243.6 to 258.6     15.0
LVT buffers                                                272.6 to 290.0     17.5
LVT buffers, root mux at the core's centre, no copies      283.3 to 302.7     19.4
=========================================================  =================  =========

SLVT falls below the window and RVT above it, so the trees are built of LVT buffers (BUFx8, BUFx12f,
BUFx16f). The tree builder copied the core root mux six to fourteen times and put two buffer levels
ahead of the copies. The mux now moves to the core's centre before the tree is built, with
``core_clk`` and ``scan_clk`` entering the south edge straight below it, and is not copied.

Macros and the root delay
-------------------------

With both corners loaded and the extraction rules in force, the first whole run measured the core
registers at 251 to 271 ps (mean 262) and every macro clock pin 25 to 37 ps earlier than the
registers' mean::

    core_clk    macro          20   216.0   228.3   222.3   12.4
    core_clk    register    13692   216.0   262.7   254.1   46.6
    FAIL core_clk macro sinks span 216.0 to 228.3 ps, outside 260 to 320 ps

The tree builder gives each macro's 25 fF clock pin a branch of its own. ``flow/cts.tcl`` now puts a
buffer in front of every macro clock pin that is more than 15 ps ahead of its registers, and then
adds buffers behind the core root mux until the registers' mean reaches 290 ps within 12 ps. The
tree's cells are kept from repair by dont_touch, so the mean stays where it was set (281.9 ps after
repair, 282.0 before).

A BUFx4 RVT in front of a macro pin overshot: on the routed and extracted layout the macros came
30 ps after the registers, and one head-hold macro at 325.8 ps, above the window::

    core_clk    macro          20   304.4   325.8   311.2   21.4
    core_clk    register    13672   277.0   290.7   284.5   13.8
    FAIL core_clk macro sinks span 304.4 to 325.8 ps, outside 260 to 320 ps

Each macro's buffer is now chosen of three strengths (BUFx4 RVT, BUFx6f and BUFx12f LVT) as the one
that leaves the pin nearest the registers' mean. In the final layout the macros lie 264.2 to
299.3 ps, within the window.

Shift mode
----------

In shift mode scan_clk passes all five root muxes. Its port net reached the lane muxes on the west
edge unbuffered, so lane registers were clocked up to 190 ps after the core registers in shift.
Hold repair then met 2,296 endpoints that missed (ports, chain heads, crossings into the core),
inserted 6,160 hold buffers and still left -38 ps. Each root's scan_clk input now gets its own
buffers, the first at the port, until every tree's mean arrival in shift reaches the latest one.
The lane trees stay short in functional mode, where only their own skew is limited. In the final
layout (functional means measured on the routed, extracted layout; shift means from the tree
stage's estimate):

===========  =====================  ===================
tree         functional mean (ps)   shift mean (ps)
===========  =====================  ===================
core_clk     283.3                  352.8
lane_rclk0   143.3                  374.6
lane_rclk1   142.2                  343.4
lane_rclk2   151.4                  369.8
lane_rclk3   145.2                  344.0
===========  =====================  ===================

The lane scan inputs ``scan_in[0]`` to ``scan_in[3]`` were timed in functional mode against
``core_clk``, so their path to the lane chains' first flops was also a core-to-lane crossing with a
941 ps bound. The hold buffers that shift mode needs on that path left it 6 ps of setup, and the
last hold miss (-13.3 ps at ``g_lane[3].u_ingress.data_in[24]/SI``) could not be mended. These
inputs now count from their own lane clock, whose registers they reach.

After these changes the tree stage of the final layout inserted 3,420 hold buffers, almost all at
scan inputs between neighbouring flops at FF, and ended with no setup or hold miss (+27.4 ps setup,
+14.4 ps hold on estimated wires).

Centring the core tree
----------------------

In the layout of the third whole sign-off run the earliest macro clock pin was 4.7 ps inside the
window and the registers' mean 6 ps below its centre. The root delay loop stopped anywhere within
12 ps of 290 ps, and each macro buffer had three strengths to choose from. We now ask for every macro
pin, multiplier-array register and port register to keep 15 ps to either bound at SS, and for the
registers' mean to lie within 3 ps of 290 ps. ``scripts/clock_trees.py`` judges both on the routed,
extracted layout.

Each row below is a layout made from a clean clone of the named commit with ``make gds``, measured by
``make clock-trees``. Arrivals are at SS in ps, min to max.

================================  ===========  ===========  ===========  ===========  ==============
layout                            macro pins   multiplier   port         registers'   nearest bound
                                                            registers    mean
================================  ===========  ===========  ===========  ===========  ==============
third whole sign-off run          264.7-299.9  276.3-293.1  279.1-291.6  283.7        4.7 (macro)
9370324, twelve strengths         283.8-294.2  282.5-297.1  285.1-295.8  289.2        22.9 (mult.)
4e46f02, after the SDC change     286.8-297.3  281.3-306.0  284.4-303.2  290.5        14.0 (mult.)
91240ca, tree skew bounded        286.6-298.8  283.6-298.5  286.0-298.5  288.6        21.2 (macro)
================================  ===========  ===========  ===========  ===========  ==============

- Macro and root delay buffers are now chosen from twelve strengths in RVT and LVT, weakest first, and
  the root aims at 286 ps because the routed registers arrived about 4 ps after the placement estimate
  (280.0 ps estimated, 283.9 ps extracted in the third run). At 9370324 the macro pins came within 5 ps
  of the registers' mean at the tree stage, and the routed mean was 289.2 ps.
- The register port's read data bound (99ffff3) changed the synthesized netlist. The first root buffer
  then reached 281.8 ps at best, and a second one at fixed strengths overshot to 297.8 ps (302.8 ps
  routed, 3.1 ps below the upper bound). Since 4e46f02 every root buffer is tuned again after each one
  is added, which landed at 286.0 ps.
- That tree was centred but spread. The tree builder reported ``Latency 226.7 - 274.0 ps, skew
  47.3 ps`` for the core tree before the macro buffers, and 138 of the latest registers sat on nine
  leaves of the canceller lanes and the output queues, up to 306.0 ps. The tree builder spends skew on
  timing unless its skew is bounded. With a bound of 20 ps (91240ca) it reported ``Latency 281.9 -
  292.4 ps, skew 10.5 ps``, the macro pins needed no buffer, and the routed multiplier registers spread
  over 14.9 ps in place of 24.7 ps. Setup and hold were still met at the tree stage.

In the last layout every judged group keeps at least 21.2 ps to the window, and the registers' mean is
1.4 ps below 290 ps. The latest macro pin (``g_stream[5].u_head_hold.u_head_store.u_macro/clk``,
298.8 ps) lies 0.3 ps after the latest register, so the macro pins are inside the registers' spread
but for that one.

.. _first_placement.rst: first_placement.rst
