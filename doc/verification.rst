ULRX verification plan
======================

The block is verified at its ports by one self-checking testbench, ``ulrx_tb``, written from the ULRX
interface specification and the ULRX design plan (section Signal processing) by someone other than the
RTL's author. A bit-exact Python reference model gives the expected output of every stream, and a case
generator writes stimulus and expected beats into ``tests/cases/``, one folder a run. The bench reads
them with ``$readmemh`` and checks every output beat.

Reference model and cases
-------------------------

``model/ulrx_model.py`` follows the arithmetic of the plan exactly: the 16-step CORDIC, derotation with
rounding and saturation, the NCO with its proportional-integral update at symbol starts, the due and late
rule for phase errors, the tap sum over enabled taps with ``d > n`` and the rounded subtraction. It works
per stream. Given the antenna data, the symbol shapes, the registers and the stream's return-link packets
in link order, it gives the head beats and the body beats in order, with their tags, and the final
``INTEG``. ``tests/test_model.py`` checks it against figures worked by hand from the plan (quarter turns,
the first CORDIC steps, rounding and saturation, the due rule, the tap sum, beat packing).

``model/make_cases.py`` defines the runs and writes their files. Every file begins with a comment line
saying that it is generated. The files of a run are the parameters, the antenna data, the taps and tails,
the return-link packets, the expected beats (symbol, last flag, sample position, tag, data) and, for runs
in which a lane goes down, the value of each corrected head sample when its input was zero.

The sample index at which a stream starts depends on when it is enabled, which the ports do not show. We
remove that dependence: each antenna carries data with a period of 256 samples, and markers stand only
before radio samples that are multiples of 256. A stream's data then depends only on its ``OFFSET``.
The price is that a read exactly 256 or 512 samples away from the right one is not seen.

What the bench plays
--------------------

- PHY: four lane clocks, each with its own period and phase, sending radio samples in time with a radio
  clock, with a per-lane delay of whole words, markers, fill words and other control words. A lane that
  falls more than 16 words behind radio time skips ahead, as a PHY does after it has lost lock.
- Equalizer: takes ``out_data`` with ``out_ready`` always high, random, or random with long stalls, and
  sends headers, tails, taps and phase errors on the return link. Each packet is released by an output
  event of its stream (enable, first body beat of a symbol, body done, symbol done, or symbol done on every
  stream). A stream's packets keep their order. Tails alternate between the two canceller lanes, except
  in the worst-order run.
- Host: four-phase register accesses at times unrelated to ``core_clk``.

What the bench checks
---------------------

- Every beat against the expected head or body sequence of its stream: data and tag exactly, order within
  a stream's heads and within its bodies. Where a lane goes down, a sample may take its value for a zero
  input instead, and the down and realign tag bits are then free. The number of such down stretches, the
  realign flags and a lane still down at the end are checked.
- ISI turnaround: when a tail's last beat is accepted while the bench has already seen the first body beat
  of the head's symbol (so sample 0 is held), and ``out_ready`` stays high, the first corrected head beat
  must be valid within 17 cycles.
- Return link: ``ret_ready`` low in the cycle after every header, no stop inside a tail payload, low
  during a core reset and for 16 cycles after it.
- Stream output: ``out_valid`` held with ``out_data`` and ``out_tag`` unchanged until the transfer, low
  during a core reset, no beat for a disabled stream.
- Register port: reset values, read-back, ``reg_ack`` never rising without a request or during a core
  reset, never falling while the request is high.
- No unknown value on ``out_valid``, ``ret_ready``, ``reg_ack`` or a valid ``out_tag`` after reset (this
  only bites in a four-state simulator).
- At the end of a run: ``ERROR`` against the expected bits, ``INTEG`` of every stream against the model,
  ``LANE_STATUS``.
- Deskew: the bound is not visible at the ports, so the bench reads ``LANE_STATUS`` with the request
  raised one core cycle before the bound ends (2 lane cycles plus 7 core cycles after the last lane's marker
  appears at its pins). With a two-stage request synchronizer the access samples the status no earlier than
  two cycles after the bound, which leaves one cycle for the status register.
- The bench's own timing assumption: a phase error must arrive before the symbol start that the case
  assumes, or the run fails.
- A watchdog on simulated time and on output progress.

Runs
----

Each run is selected with ``+test=NAME``. Findings are those of the ULRX design review.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - run
     - what it covers
     - findings
     - specification rule
   * - workload
     - Eight streams on four antennas, 1,024-sample symbols, eight taps, phase errors, lanes at 8,136 ps
       with a marker every 8,192 samples. Prints ``FIGURE out_msps``: a least-squares fit of every body
       beat's time against its sample position over whole symbols from symbol 2 on, summed over the
       streams.
     - DR1
     - Rates; Stream output; Signal processing
   * - turnaround
     - Tails sent once the head is held, back-to-back tails on both lanes and on one lane, new taps before
       a waiting tail of another stream and after a stream's own tail, taps at the largest delays (127 to
       120), the smallest (1 to 8), sparse, none and full-scale coefficients.
     - DR1, DR2, DR3, DR12, R1
     - ISI turnaround; Return link (taps)
   * - link
     - Headers one beat apart (two phase errors then a tail), a phase error replacing a held one, a late
       phase error, malformed headers with their payload, tails for the wrong symbol before and after the
       right one, the first head released uncorrected, ignored header fields.
     - DR4, R5
     - Return link
   * - worstorder
     - Tails in stream order 0 to 7, sent only when every stream has finished the symbol, at the stated
       shortest symbol (1,012 samples, H = 128, eight taps), all streams on one antenna. No head may time
       out.
     - DR5, DR15
     - Canceller lanes (shortest symbol); ring reads
   * - headhold
     - Tails returned one symbol late, so that head m is corrected while head m + 1 is written; ``SYMBOL``
       and ``OFFSET`` changed in mid-run, taken at the next symbol start.
     - DR6
     - Where two requests meet (head hold, ``OFFSET`` and ``SYMBOL`` writes)
   * - clockstop
     - Lane 2's clock stopped for 3 us with lock high, then restarted; later lane 0 for 1 us. Watchdog bits
       must be set.
     - DR7, DR10
     - Lane states (watchdog); Resets
   * - lanereset
     - Each lane reset alone and by loss of lock in mid-traffic, one rejoin with 5 words of new skew, two
       releases timed just after the lane's marker, a register access in the first cycle after each
       lane reset ends.
     - DR8, R3
     - Lane states; Resets
   * - ppm
     - Lanes at 8,136 and 8,140 ps with a radio at 8,190 ps, so fill words are frequent, other control
       words among them; 256-sample symbols with H = 2.
     - DR9
     - Lane input
   * - corereset
     - Core reset in mid-traffic and in mid-tail with ``reg_ack`` high; a write raised during the reset and
       carried out after it; the completed write not repeated; an access in the first cycle after a second
       reset; reconfiguration with ``INTEG`` left at its reset value.
     - DR10, DR11, R2, R6
     - Register port; Return link; Resets
   * - backpressure
     - Random ``out_ready`` with stalls of 1,500 cycles; two tails that never return, so their heads time
       out and leave uncorrected.
     - R5
     - Return link (tail timeout)
   * - antennaloss
     - Lock lost on lane 1 in mid-head, kept low to the end. Streams on antenna 1 go on with flagged zeros,
       their heads are still corrected, and the return link keeps moving.
     - R4
     - Resets (lane alone)
   * - skew
     - Lanes 6 and 12 words late. Deskew bound at the first release after core reset and at the rejoin of
       the lane 12 words late.
     - DR8
     - Lane states (release); deskew latency

Results
-------

All twelve runs were run on the RTL in Verilator 5.046 (``--binary --timing``) and pass. Together they
take about 10 s of run time after a 28 s build. The sign-off command's design and bench checks, run on a
copy of the tree with the bench entry added to ``design.json``, also pass (20 of 20 items, with random
initial values). Five of them (workload, corereset, lanereset, antennaloss,
skew) were also run in the four-state simulator and pass.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - run time
     - turnarounds measured (max cycles)
   * - workload
     - 71 us
     - 1.0 s
     - 21 (16)
   * - turnaround
     - 44 us
     - 0.5 s
     - 56 (16)
   * - link
     - 54 us
     - 0.8 s
     - 25 (16)
   * - worstorder
     - 52 us
     - 0.7 s
     - 35 (16)
   * - headhold
     - 43 us
     - 0.5 s
     - 56 (16)
   * - clockstop
     - 71 us
     - 1.0 s
     - 37 (16)
   * - lanereset
     - 88 us
     - 1.3 s
     - 24 (16)
   * - ppm
     - 38 us
     - 0.5 s
     - 120 (16)
   * - corereset
     - 63 us
     - 0.8 s
     - 35 (16)
   * - backpressure
     - 61 us
     - 0.9 s
     - none (``out_ready`` random)
   * - antennaloss
     - 63 us
     - 0.7 s
     - 34 (16)
   * - skew
     - 63 us
     - 0.9 s
     - 19 (16)

The workload gives ``FIGURE out_msps 983.23`` against the 983 required. The input limits it: lanes at
8,136 ps with a marker every 8,192 samples and a radio at 8,137 ps give 983.16 Msps, and the fit's
error is a few hundredths.

The bench was seen to fail on bad inputs: on a missing case, and on copies of the RTL with the output
rounding of the canceller changed (five runs fail), with ``ret_ready`` held low 12 cycles after reset
instead of 16 (every run fails) and with the lane ingress taking another control word as a sample (ppm
fails). The model's tests were seen to fail on a copy of the model with the derotation rounding and the
due rule changed.

Not covered
-----------

- Clearing a stream's enable bit in mid-run, and a stream restarted.
- ``FREQ`` and ``INTEG`` writes while a stream runs, and an ``INTEG`` write meeting a loop update.
- Ring overrun, elastic-buffer overflow and alignment errors provoked on purpose, and the zero vectors
  that follow when every lane is lost.
- A read 256 or 512 samples away from the right one (see above).
- NSTREAM other than 8, and scan.
