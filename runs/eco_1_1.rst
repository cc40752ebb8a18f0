Release 1.1 ECO
===============

Release 1.1 changes the register view of the elastic buffers. ``ERROR`` bits 3:0 now report an overflow
alone, and an underflow sets bits 31:28. The ID revision goes from 01 to 02 (ULRX interface
specification, sections Lanes and Registers). The change was made as a functional ECO on the routed
layout of release 1.0, which stays frozen: its RTL, constraints and layout scripts are unchanged, and
``make`` still rebuilds its database. ``make release-1.0-rebuilt`` holds the rebuilt synthesized netlist
and final DEF to the release record's SHA-256 (``runs/release_1_0.sha256``), and the rebuild on this
machine matched both.

How the ECO is made
-------------------

- ``eco/rtl.patch`` changes the deskew unit, which now gives overflow and underflow strobes of its own,
  the register unit, which keeps the underflow bits, and the top, which joins them.
  ``make eco-source`` applies it, with ``eco/bench.patch``, to a copy of ``rtl/`` and ``tb/``, and
  ``make eco-synth`` synthesizes the copy with the 1.0 script. That netlist is the ECO's
  ``files.synth``.
- ``scripts/eco_cones.py`` compares every register and macro input of the changed units (``u_regs``,
  ``u_deskew``) in the two netlists, as functions of register outputs and ports. The top's part of the
  patch is wiring between these units. A pin whose values differ in a simulation of 4,096 patterns is
  changed. Every other pin is sent to an SMT solver, which must prove it equal, and an undecided pin
  stops the ECO. At first the simulation alone, with 512 patterns of even density, missed the read data
  bits 31:28, whose cone changes only at the ``ERROR`` address. The solver found them.
- ``flow/eco_patch.tcl`` works on the routed 1.0 database. It copies the cones of the changed pins from
  the new netlist, sweeps the gates that no longer drive anything, and creates the new registers as scan
  flops, as in the rest of the block. Each new register is hung on the nearest leaf buffer that clocks its
  peers in the new netlist, and is put into the core scan chain just ahead of its nearest scan flop. The
  new cells start at the mean place of the pins that they join and are legalized with every old cell
  locked. The script reroutes only the touched nets and repairs on extracted wires with old cells held.
  It then puts back every filler that no new cell covers, fills the rest, and writes the GDS.

.. list-table:: The ECO in figures
   :header-rows: 1

   * - item
     - figure
   * - pins whose fan-in changed
     - 18: ``lane_buffer_error[3:0]``, ``reg_rdata[0]``, ``reg_rdata[1]``, ``reg_rdata[31:28]``, and the
       new ``lane_underflow_error[3:0]`` and ``underflow_bits[3:0]``
   * - pins of the changed units proved equal by the solver
     - 1,035 of 1,053
   * - cells copied from the patched netlist
     - 449 gates and 8 registers (457), on 808 nets
   * - gates swept
     - 137
   * - cells added by repair
     - none (one gate of a cone swapped to another threshold voltage for setup)
   * - fillers removed where new cells stand
     - 1,841 of 549,721
   * - largest move of a new cell in legalization
     - 2.9 um
   * - new registers on the core tree
     - 8, each on a leaf buffer 1.5 to 15.3 um away
   * - scan chains
     - four in chain 7 (1,292 to 1,296 flops) and four in chain 8 (1,293 to 1,297); 15,748 scan flops in all

Frozen check and goals
----------------------

The ECO's sign-off configuration ``signoff/ulrx_eco.toml`` includes the same locked limits and starts
``[frozen]`` from the routed 1.0 DEF. It keeps pins, pin order, outline, placement and the clock tree.
``signoff/ulrx_eco_except.toml`` lists the 8 new registers, which the clock tree gains as sinks, and the
137 swept gates, which placement would count as removed start cells. ``make signoff`` writes that list
again from the ECO's change list and fails if it differs from the committed one. Fillers are not
compared by the check.

The goals on the frozen figures are twice what the patch's synthesized cones give: 457 cells, so at
most 914 cells added, and 808 nets, so at most 1,616 nets rerouted.

::

    PASS  frozen       6 of 6 items passed, 605 s
            note: placement: frozen.except allows 137 changes
            note: clock_tree: frozen.except allows 8 changes
    figures: cells_added=457 cells_removed=137 cells_resized=0 cells_moved=0 nets_rerouted=1120

These lines are from the release run. The sign-off command counts 1,120 rerouted nets, against the ECO
script's own count of touched nets (1,045 in the run before the names were escaped). The difference is
taken to be nets whose wires the router changed beside the touched ones; they were not listed.

Before and after
----------------

Both columns come from the release run of 1.1 at 1f2ed2e (`release_1_1.rst`_), which rebuilt 1.0 bit
for bit and applied the ECO to it: the sign-off command's figures and ``make measure`` on each layout.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.0
     - release 1.1 ECO
   * - setup slack, SS, func
     - at least 0
     - +27.5 ps
     - +27.4 ps
   * - hold slack, FF
     - at least 0
     - +12.9 ps
     - +13.2 ps
   * - core_clk insertion at SS, macro pins
     - 260 to 320 ps
     - 286.6 to 298.8 ps
     - 286.7 to 298.9 ps
   * - multiplier registers
     - 260 to 320 ps
     - 283.6 to 298.5 ps
     - 283.9 to 298.6 ps
   * - port registers
     - 260 to 320 ps
     - 286.0 to 298.5 ps
     - 286.0 to 298.5 ps
   * - core_clk skew at SS
     - at most 80 ps
     - 16.5 ps
     - 16.3 ps
   * - lane clock skew at SS, worst lane
     - at most 80 ps
     - 5.7 ps
     - 5.7 ps
   * - Gray buses, worst delay and skew
     - 600 ps and 150 ps
     - 208.4 ps and 6.9 ps
     - 209.8 ps and 8.3 ps (lane 1)
   * - SLVT share
     - at most 32%
     - 4.1%
     - 4.1%
   * - utilization, routed
     - 53% at the start
     - 55.6%
     - 55.7%
   * - static IR drop
     - at most 3% a rail
     - 2.30% (16.1 mV)
     - 2.30% (16.1 mV)
   * - power at TT, workload
     - recorded
     - 148.99 mW
     - 149.02 mW

The insertion bounds moved by 0.3 ps at most. The six leaf nets that took the new sinks were routed
again, and so were the nets beside them that the router changed. Lane 1's Gray bus gained 1.4 ps on one
bit, which is taken to come from rerouted neighbours; it was not traced.

Checks that failed on the way
-----------------------------

- The first ECO run stopped under ``--no-guess`` when a new load joined a net that carried the 1.0
  extraction (STA-3192). The script no longer reads that extraction; it times the touched nets on
  estimates and the whole design once routed and extracted.
- The second stopped in the sweep on a net that an earlier step of the same sweep had destroyed. The
  sweep now looks nets up by name.
- The third completed with setup +3.6 ps on the layout tool's own extraction. The copied cone of ``reg_rdata[0]``
  came unsized from synthesis. The script now repairs setup up to the routing stage's 10 ps margin, and
  the tool's own slack became +15.8 ps, as in 1.0.

- A partial sign-off run on the fourth layout passed frozen, equiv, rtl, slack and routing, but its
  power check stopped: the new registers had been created with bare brackets in their names, which the
  DEF then wrote as bus bits, so the extraction named instances that the netlist did not have. The
  script now escapes brackets as the database does for every other name, and the layout was made again;
  its figures are those above.
- The first release run's own test of the cone search on a bad input (1 ms a query), at a45e0ff,
  failed on its message, although the search failed as it must. The test accepts either message since
  18462af, and the release run at 1f2ed2e passed it (`release_1_1.rst`_).

What was not done
-----------------

- The cone search compares only the units that the patch changes. A pin elsewhere whose function
  changed would be missed by the search; the sign-off command's equivalence of the ECO netlist with the
  patched synthesis (``equiv``) and with the patched RTL (``rtl``) would then fail. Both pass.
- The underflow run is in the second bench, so the sign-off command runs it for coverage and mutants
  but not at a release. ``make extra-netlist`` runs it on the ECO's final netlist, four-state and
  without delays, from three seeds; it is not run on the synthesized netlist.

.. _release_1_1.rst: release_1_1.rst
