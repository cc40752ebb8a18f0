Hold buffers by path, and scan chains by clock leaf
===================================================

Release 1.1's tree stage inserts about 3,700 to 3,900 hold buffers at FF. We counted them by the
endpoints that needed them and looked at the QN to SI links of the scan chains, then stitched the
chains again after the tree so that neighbours on a chain share a leaf buffer.

Every figure here is from the tree stage (``cts.odb``) on estimated wires. Nothing was routed or
signed off for this record.

Where the hold buffers sit
--------------------------

Each hold buffer (named ``hold*`` by the repair) was followed forward through combinational cells
to the registers, macro pins and ports that it reaches. The hold buffers were then removed in the
same session, and the slack of every endpoint was taken at SS and FF in both modes. A buffer is
counted under the endpoints below the repair's 15 ps margin that it reaches.

The kit's scan flop has an unconditional hold check on both D and SI besides the ones conditioned
on SE, so the timer checks SI in ``func`` and D in ``shift``. "Shift only" below means that the
endpoint was below the margin only with every tree on ``scan_clk``.

============================================  =====================  =====================
endpoints needing the buffer                  release 1.1 (a7af4a5)  fa0a305
============================================  =====================  =====================
SRAM inputs (both modes)                      2,289                  2,484
scan links, QN to SI                          611                    715
register D, shift only                        507                    390
synchronizer first stage D, shift only        73                     82
register D, both modes                        195                    173
none below the margin once removed            70                     40
all hold buffers                              3,745                  3,884
============================================  =====================  =====================

The SRAM inputs take 61 to 64% of the hold buffers and the scan links 16 to 18%. The shift-only
register inputs are mostly the first registers of the lane data and control inputs and the register
port's address and write data registers. They are below the margin only in ``shift``, where no scan
flop loads D, yet each of their buffers sits on a functional path.

The scan links
--------------

Of the 15,724 QN to SI links between flops in release 1.1, 5,083 join flops on different leaves.
Before hold repair, at FF in ``shift`` (medians, skew after reconvergence credit)::

    link         links   below 15 ps   skew    clock to QN   library hold   slack
    other leaf    5083       542        5.4        42.7           6.5         22.6
    same leaf    10641        78        0.5        41.1           6.8         26.1

The links that missed had a median skew of 10.8 ps between leaves and 37.8 ps from clock to QN.
Inside a leaf only the lightest flops missed (29.5 ps from clock to QN, 13.8 ps of slack), and
only because of the 15 ps margin. No link between flops was worse than -6.3 ps.

Chains by clock leaf
--------------------

The chains are stitched by location after the first global placement, before the tree exists.
``restitch_chains_by_leaf`` (``flow/scan.tcl``) now runs in ``flow/cts.tcl`` right after the tree
is built. It traces every chain from ``scan_out`` back to ``scan_in`` and keeps each chain's ports
and length. The lane chains keep their own flops. The core chains share the core flops out again by
whole leaves in order of their centres' x. Inside each chain the leaves run up the west half and
down the east half, as before, and inside a leaf each flop is followed by its nearest neighbour.
No chain ends on a register that another domain synchronizes. Buffers left without a load are
removed::

    scan: chains stitched by clock leaf, 6429 links between leaves before and 621 after, 44872 um
    from flop to flop before and 24161 um after, 34 buffers without a load removed

Both rows are ``make cts`` from the same synthesis and placement (``placed.def`` identical).

==============================================  ==================  ==================
figure                                          fa0a305             cd0de22
==============================================  ==================  ==================
links between leaves                            6,429               621
chain length, flop to flop (um)                 44,872              24,161
hold endpoints found by the repair              2,206               1,736
hold buffers                                    3,884               3,408
on scan links                                   715                 264
on SRAM inputs                                  2,484               2,473
on shift-only register and synchronizer inputs  472                 471
links with hold buffers (other, same leaf)      637, 91             49, 202
cell area after repair (um2)                    12,714.9 (55.5%)    12,677.3 (55.4%)
setup, SS, core_clk (ps)                        +34.3               +37.7
hold, SS, FF, SS shift, FF shift (ps)           +32.5, +15.0,       +32.0, +15.0,
                                                +29.9, +15.0        +28.8, +15.0
==============================================  ==================  ==================

The scan links lost 451 of their 715 buffers, and the design 476 (12%). The links inside a leaf
gained buffers because there are now 15,111 of them, of which 1.3% missed against 1.0% before. The
other classes did not move.

The scan shift simulation passed through all sixteen chains of a netlist written from the new
``cts.odb``, with the same lengths as the placed netlist. The chains no longer pass through the
inverters that repair had put on some SI branches, so eight chains changed polarity. The equivalence
check proved that netlist equal to the RTL with ``scan_en`` and ``scan_mode`` at 0.

Not checked
-----------

- Routing and the route stage's own hold repair (596 to 640 buffers in the earlier layouts).
- Power. The count of buffers that toggle with their flop in ``func`` is given, not their power.
- The sign-off command on this layout.

Release 2.0 against release 1.1
-------------------------------

The count above is now a measurement of its own, ``make hold-buffers`` (``flow/hold.mk``), on any
layout database given as ``HOLD_LAYOUT`` (the tree stage's ``cts.odb`` by default). It follows
every ``hold<number>`` buffer, removes them all and lists the endpoints below the 15 ps margin at
SS and FF in both modes, as above, but with the modes set up as the 2.0 flow sets them, where
``scan_en`` is free in ``shift``. Wires are estimated from placement, also in a routed database.
A gated flop's leaf is its clock gate, also where the tree put buffers below the gate (it did at 11
bank gates). ``make hold-buffers-fails`` shows it failing on a missing database, on a DEF and on the
placed database, which has no hold buffers.

Each column below is one run at 1ae2927 of::

    make hold-buffers HOLD_LAYOUT=<layout folder>/cts.odb     (or final.odb)

on release 1.1's layout (rebuilt at a7af4a5, as above) and on the 2.0 candidate layout, built from
1adb6a3. On 1.1's tree stage every class and every link figure came out as in the first table.

==========================================  =========  =========  =========  =========
endpoints needing the buffer                1.1 tree   2.0 tree   1.1 final  2.0 final
==========================================  =========  =========  =========  =========
SRAM inputs                                 2,289      2,609      2,598      3,053
scan links, QN to SI                        611        1,152      639        1,102
scan enables, SE                            0          2          0          2
clock gate enables                          0          0          0          0
synchronizer first stage D                  73         98         101        173
register D                                  702        624        740        625
none below the margin once removed          70         48         227        217
all hold buffers                            3,745      4,533      4,305      5,172
==========================================  =========  =========  =========  =========

No buffer served an output port. By the mode in which its endpoints fall below the margin:

==========================================  =========  =========  =========  =========
mode                                        1.1 tree   2.0 tree   1.1 final  2.0 final
==========================================  =========  =========  =========  =========
``func`` only                               0          1          0          1
``shift`` only                              580        515        642        593
both                                        3,095      3,969      3,436      4,361
shift only or on a scan link                1,191      1,667      1,281      1,694
==========================================  =========  =========  =========  =========

The scan inputs are checked in both modes, so the scan links count as both, though they serve shift
alone. The last row adds them to the shift-only buffers. Every buffer of the tree stage is still in
the final database of its release. Routing and the ECO added 639 in 2.0 (444 at SRAM inputs, 71 at
synchronizers, 17 on scan links, 3 at register inputs and 104 that the placement estimate does not
show as needed) and 560 in 1.1.

What moved
~~~~~~~~~~

- The tree stage has 788 more hold buffers (+21%) and the routed block 867.
- The scan links take 541 of them, although the re-stitch cut the links between leaves from 5,083
  to 1,015. The misses are now inside a leaf (994 of 14,717 links, against 78 of 10,641), with a
  median of 12.4 ps, so they miss the margin only. 1,045 of the 1,157 flop-to-flop links below the
  margin are launched by an SLVT flop, and 384 of the 411 links from ``SDFHx4`` in SLVT miss. The
  2.0 placement holds 1,716 SLVT scan flops against 357 in 1.1, and its floorplan none, so they
  come from the placement stage's repair.
- The SRAM inputs take 320 more at the tree and 455 more once routed. The macro input pins below
  the margin at FF rose only from 1,143 to 1,181 (counted from the same session's FF list), so each
  needs more delay than in 1.1. Those paths were not traced.
- The clock gates themselves need none. Links inside a gate's leaf miss less often than those
  inside a buffer's leaf (351 of 7,083 against 643 of 7,634), and links between leaves with a gate
  on either side less often than those between buffer leaves (125 of 853 against 38 of 162).
- The shift-only register inputs fell from 507 to 415 and the synchronizer inputs rose from 73 to 98.

Scan links of the tree stages with the hold buffers removed (buffers are those on the link, whatever
class they count under)::

                             release 1.1                      release 2.0
    link                     links  below margin  buffers     links  below margin  buffers
    inside a buffer's leaf   10641            78       85      7634           643      646
    inside a gate's leaf         0             0        0      7083           351      388
    between leaves            5083           542      575       162            38       40
    between leaves, gated        0             0        0       853           125      140
    from a scan input port      16            11       19        16            11       18

Timed with ``scan_en`` free, the 1.1 tree stage's worst hold in ``shift`` is -49.7 ps at SS, at a
scan enable pin (-49.8 ps in the final layout). The 1.1 flow held ``scan_en`` at 1 in ``shift``, so
its repair never timed those pins. No 1.1 hold buffer reaches one, and the counts match the first
table, which was taken with ``scan_en`` held.

Not checked for 2.0
~~~~~~~~~~~~~~~~~~~

- Extracted wires. The routed columns use placement estimates, under which more of their buffers
  show no need (217 and 227, against 48 and 70 at the tree).
- Why placement leaves so many scan flops in SLVT. They were counted, not traced to their paths.
- Power of the buffers, and any change to the layout. Neither ``hold-buffers`` nor its bad cases
  run in CI or in ``make signoff``.
