First synthesis: size by unit and the stream count
===================================================

Synthesis of the full RTL at NSTREAM = 8 (commit 36d5633, ``make BUILD=build/lead/flow synth``, slow
corner, LVT and RVT, registers kept by name) gave 74,296 cells with the 19 macros counted as one cell each.
The plan's estimate was 51,300.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - synthesized
   * - derotator engines (2)
     - 16,000
     - 24,812
   * - canceller, two lanes with tap registers and stores
     - 12,500
     - 16,189
   * - stream readers (8)
     - 2,800
     - 13,477
   * - output arbiter
     - 5,000
     - 6,991
   * - head holds (8)
     - 2,000
     - 4,642
   * - sample rings (4)
     - 2,400
     - 2,902
   * - register port
     - 6,000
     - 2,089
   * - deskew
     - 1,500
     - 1,404
   * - lane ingress (4)
     - 1,600
     - 854
   * - return-link receiver
     - 1,000
     - 446
   * - ports, clock muxes and reset synchronizer
     - 500
     - 490
   * - total
     - 51,300
     - 74,296

The excess sits in three places. The stream reader keeps a word of read-ahead and a second word for the
pair that straddles it (128 data bits, each flop with its inverter in this library), plus its credit and
index counters; the plan's 350 cells could not hold one word. The CORDIC's sixteen pipelined steps take
about 4,300 cells an engine, and the complex multiplier about 2,700. The register port came out a third of
its estimate.

Stream count
------------

NSTREAM stays at 8. The requirements fix the output at eight streams and 983 Msps (function, output), and
the specification's goal ``bench_out_msps`` is that figure, which 6 streams (737 Msps) cannot reach. The
count at 6 would not come near 50,000 either: the two derotator engines and two canceller lanes remain, and
two readers, head holds and their queues (about 5,000 cells) go. The size stays within the specification's
ceiling of 100,000 cells. The core outline follows from the synthesized area (see the placement record).

The first placement runs used the RTL before the canceller's tail select was kept in four copies (76,746
cells, canceller 18,134). The copies took about 2,000 cells of buffering out of the canceller.
