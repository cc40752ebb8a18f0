RTL freeze
==========

The RTL is frozen at commit b9aa96f. Later RTL changes need a reason from a report, a review or a
failing test, and are recorded here.

The last changes before the freeze came from these runs:

- The mutant runs failed with no mutant on: the register port's stream registers, written at a variable
  part-select offset, read back wrong once Yosys had read the RTL (5fca3b0).
- The placed worst path ran through the canceller's tail select buffer tree (36d5633).
- A stream stopped and restarted in flight lost a body credit and overran its ring (e249b1d).
- From random starts the first release after a core reset came about four core cycles after the deskew
  bound, because the lane ingress took three lane edges to the Gray pointer (2bc264b); the RTL's
  assertions stopped runs at time 0 (b9aa96f).

At the freeze the bench, coverage (99.5% of lines, 97.9% of branches) and mutant checks (29 of 30, and
17 of 20 in control logic) of the sign-off command pass (run fn3, commit b81d8c5).

Outline
-------

Synthesis of the frozen RTL gives 74,587 cells, 11,900 um2 with every flop counted as its scan twin, and
the macros take 9,116 um2. At 53% starting utilization and 1.6:1 the layout scripts give:

.. list-table::
   :header-rows: 1

   * - figure
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 251.86
     - 157.68
     - 39,713
   * - die
     - 256.18
     - 162.00
     - 41,500

The core is the cells' and macros' 21,017 um2 over 0.53, rounded out to the placement grid
(0.432 um by 2.16 um), and the die adds a margin of 2.16 um all round. Figures from
``make BUILD=build/lead/flow floorplan`` on commit b81d8c5; the third whole sign-off run
(``signoff_runs.rst``) reads the same core and die areas from the final layout.
