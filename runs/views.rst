Hand-off views of the release layout
====================================

The hand-off views were written from the layout of the release run (`release_run.rst`_, ``make signoff``
at ef1e4d4), in that run, and read back as the baseband top will read them. The insertion-delay and
Gray-bus reports in ``runs/`` come from the same run. Figures through an SRAM rest on the macros'
typical-only views and are estimates.

Commands
--------

``make signoff`` runs ``make views``, ``make views-check`` and ``make views-check-fails`` after the
sign-off command, each layout session on eight threads, and ``make measure`` writes the two reports into
the build folder. ``make reports`` writes all three again from the layout in ``build/flow`` and copies
them into ``runs/``; for this release the three reports were copied from the release run's build folder.
With ``KEEP_LAYOUT=1`` these targets take the routed layout as it stands and remake no stage, which
make's ``-o`` option could not ensure through the recursive makes.

Views
-----

Each corner is written in a session of its own with that corner's libraries, the functional mode first
and the shift mode second. The constraints are read after the extracted wires and without the ports'
driving cell.

=================================  ==============================================================
file                               contents
=================================  ==============================================================
``ulrx.gds``                       the layout, SRAMs as black boxes
``ulrx.lef``                       abstract, 256.176 by 162.000 um, the same as the GDS's outline
``ulrx.v``                         the routed netlist
``ulrx_SS.lib`` and so on          timing model of the functional mode, one per corner
``ulrx_SS.spef`` and so on         parasitics, one per corner
``ulrx_func_SS.sdc`` and so on     stand-alone constraints, one per mode and corner
=================================  ==============================================================

Hand-off constraints
--------------------

The block's SDC takes the east and scan port budgets from the register nearest the mean clock arrival
(a ``-reference_pin``), through a procedure that only the sign-off machine has. The hand-off SDC is the
session's ``write_sdc`` output with each such delay written as a number from the clock port. The
register's early arrival is added to an input's minimum delay and its late arrival to the maximum, and
taken off an output's delays the other way round. The register differs by corner, so the SDC does too.
The header of each file names the registers and their arrivals. For ``core_clk``:

======  ==================  ==================  ==========================================
corner  early arrival (ps)  late arrival (ps)   output slack lost against the block's SDC
======  ==================  ==================  ==========================================
SS      238.69              279.92              12.8 ps
TT      180.58              210.38              9.3 ps
FF      147.96              171.45              7.3 ps
======  ==================  ==================  ==========================================

Input slack is the same under both SDCs (within 0.001 ps at every port and corner). Outputs lose the
clock path that the reference register shares with the launching register, which the block's own SDC
credits, so the hand-off SDC is tighter there by the amounts above. No file holds a ``source`` line, a
reference pin or a path on the machine, which the check tests.

Read-back
---------

``make views-check`` (``scripts/views_check.py``) reads the views at each corner in three sessions:

- The block on its routed database, with the corner's SPEF and hand-off SDC, gives each port's worst
  setup and hold slack.
- The timing model in a wrapper of the same ports, with the same port constraints and 5% derates, gives
  the same figures. The model's clock-to-output arcs are written without the derates, and its setup and
  hold arcs with them, so a top must apply its own 5% to the model's cell delays. Without it, a trial
  run of this check on the layout of the third whole sign-off run put every output 22 to 28 ps on the
  optimistic side at SS, in setup and in hold (``out_valid`` +26.0 ps and +24.8 ps).
- A scratch top reads ``ulrx.lef`` and the model, with a DFFHQNx1 driving ``out_ready`` and another
  taking ``out_valid``. The block is placed in a small floorplan, the registers are placed at its east
  pins and legalized, and wires are estimated from placement. The clock is left ideal, which takes the
  model's own insertion delay off its arcs, so the top's registers are clocked with the block's, as a
  top tree balanced to the block would clock them.

The tolerance is 10 ps on every port without an exception. A model error counts directly against the
top's margins, so it must stay below the 15 ps hold margin that the block is repaired to. The model's
table interpolation stays under 1 ps, so only a wrong arc, a lost derate or a wrong corner reaches
10 ps. ``make views-check-fails`` moves the clock-to-output tables of ``out_valid`` 30 ps later
(``tests/cases/views_bad_lib.py``), and the check fails; in the release run ``make views-check-fails``
passed, that is, the bad model was caught. On the layout of the third whole sign-off run it printed::

    FAIL SS out_valid setup: model slack 87.2 ps, block 119.3 ps, -32.1 ps beyond 10 ps
    FAIL SS out_valid hold: model slack 225.2 ps, block 197.1 ps, +28.1 ps beyond 10 ps
    views check: FAIL

Largest difference, model slack minus block slack, over the ports without exceptions (226 inputs and
78 outputs; the clock ports, ``scan_en`` and ``scan_mode`` aside):

======  ===============  ==============  ================  ===============
corner  input setup      input hold      output setup      output hold
======  ===============  ==============  ================  ===============
SS      -0.8 ps          +0.0 ps         -0.8 ps           -0.7 ps
TT      -0.4 ps          -0.0 ps         +0.5 ps           -0.5 ps
FF      -0.3 ps          +0.0 ps         -0.5 ps           -0.3 ps
======  ===============  ==============  ================  ===============

Scratch top slack, register to ``out_ready`` and ``out_valid`` to register:

======  ==============  ==============  ==============  ==============  =========================
corner  to port, setup  to port, hold   from port,      from port,      model's insertion delay
                                        setup           hold            (early, late)
======  ==============  ==============  ==============  ==============  =========================
SS      462.0 ps        226.7 ps        635.3 ps        234.4 ps        246.0, 275.6 ps
TT      603.0 ps        152.3 ps        731.3 ps        155.5 ps        184.9, 205.2 ps
FF      672.6 ps        110.9 ps        787.0 ps        109.0 ps        150.6, 167.4 ps
======  ==============  ==============  ==============  ==============  =========================

Where the views are approximate
-------------------------------

The model keeps only clock arcs, so it knows nothing of the port exceptions. ``-from`` bounds are lost
as well as ``-through`` and ``-to``. The hand-off SDC holds every exception, and the top must apply them
to these ports. Worst slack at SS, block against model:

==================================================  ============  ==================================
ports                                               block         model
==================================================  ============  ==================================
``reg_addr``, ``reg_wdata``, ``reg_write``          1,658.9 ps    926.4 ps, one core period in place
                                                                  of two
``reg_req``, ``core_rst_n``                         769.5 ps      978.0 ps, lacks the 941 ps bound
``lane_lockN``, ``lane_rst_nN``                     721.4 ps      7,880.9 ps, a lane period in place
                                                                  of the 941 ps bound
``reg_ack``, ``reg_rdata``                          691.0 ps      384.3 ps, and a hold check that the
                                                                  block does not have
``scan_out``                                        false path    -565.2 ps setup
==================================================  ============  ==================================

The model is tighter than the block at the register port's data and acknowledge and at ``scan_out``, but
looser at the asynchronous inputs, whose bound is shorter than the clock relation that the model keeps.
At TT and FF the pattern is the same (``scan_out`` -390.5 and -292.6 ps).

The SRAMs have typical-only views at every corner. The check lists every port with a timed path to or
from a macro: only the clock ports reach one, ``core_clk`` nineteen macros and each lane clock its
elastic buffer, through their clock pins. No data port's arc rests on an SRAM's timing, so the SRAMs
enter the model only through the clock trees' insertion delay.

Results
-------

- The insertion-delay report passes at SS: every macro pin, multiplier-array register and port register
  lies 282.3 to 298.8 ps, at least 21.2 ps inside the window, and the registers' mean is 288.8 ps
  (``insertion_delay.rpt``).
- The Gray-bus report passes: worst path delay 208.4 ps (lane 1) and worst bit-to-bit skew 6.9 ps
  (lane 1), against 600 ps and 150 ps (``gray_buses.rpt``).
- The views check passes at SS, TT and FF (``views_check.rpt``), and its bad case fails.

Not checked here: the views' GDS against sign-off's DRC and LVS, shift-mode timing of the model (it
covers the functional mode alone), and a routed scratch top (its wires are estimated).

.. _release_run.rst: release_run.rst

Release 1.1
-----------

The release run of 1.1 (``runs/release_1_1.rst``) wrote the views again from the ECO layout, into
``build/eco/views``, and read them back. ``views_check.rpt`` in ``runs/`` is now that run's. The model
agrees with the block within 0.8 ps at SS and 0.5 ps at TT and FF on every judged port, as in 1.0, and
the model with ``out_valid`` 30 ps late fails. The insertion-delay and Gray-bus reports are that run's
too: the macro pins lie 286.7 to 298.9 ps and every group at least 21.1 ps inside the window, and the
worst Gray bus is 209.8 ps with 8.3 ps between bits (lane 1).
