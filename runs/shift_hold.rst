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
