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

.. _first_placement.rst: first_placement.rst
