ULRX verification plan
======================

Both blocks, ``ulrx`` (eight streams) and ``ulrx10`` (ten), are verified at their ports by one
self-checking testbench, ``ulrx_tb``, written from the ULRX interface specification and the ULRX design
plan (section Signal processing) by someone other than the RTL's author. A bit-exact Python reference
model gives the expected output of every stream, and a case generator writes stimulus and expected beats
into ``tests/cases/``, one folder a run. The bench reads them with ``$readmemh`` and checks every output
beat.

The bench may not override the design's parameters, so it takes the stream count from its define
``ULRX_STREAMS`` (8 unless given), and ``ULRX10`` makes it instantiate ``ulrx10`` in place of ``ulrx``.
The first register read after reset must show that count in ``ID`` bits 15:8, so a bench built for one
block fails on the other. The cases of ulrx are in ``tests/cases/<run>/``, and those of ulrx10, which the
generator writes at ten streams, in ``tests/cases/ulrx10/<run>/``. ``designs/ulrx10.json`` and
``signoff/ulrx10.toml`` give ulrx10's bench with both defines.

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
saying that it is generated. Without arguments it writes every run but earlytail, whose files are written
by ``python3 model/make_cases.py earlytail`` and name that command in their first line. The files of a run
are the parameters, the antenna data, the taps and tails, the return-link packets, the expected beats
(symbol, last flag, sample position, tag, data) and, for runs in which a lane goes down, the value of each
corrected head sample when its input was zero. The per-stream parameter words move with the stream count
(two segments of 8 + 5 NSTREAM words, then the scenario words), laid out so that at eight streams every
word keeps its place: ulrx's cases regenerate byte-identical.

The sample index at which a stream starts depends on when it is enabled, which the ports do not show. The
cases remove that dependence: each antenna carries data with a period of 256 samples, and markers stand only
before radio samples that are multiples of 256. A stream's data then depends only on its ``OFFSET``.
The price is that a read exactly 256 or 512 samples away from the right one is not seen.

The rejoin run closes that gap. Its antenna data repeat only every 2,048 samples, and the bench writes
``CONTROL`` once every lane has sent sample 1,120 and fails if any lane has reached sample 1,248 by the end
of the write. The next vector's index then lies between 1,024 and 1,279, so every stream starts at index
1,280 plus its ``OFFSET``, which the case assumes. Since vector ``n`` carries radio sample ``n`` while no
lane has been lost, the case also knows the index of the vector after a rejoin, and the model puts the
realign flag on the beat whose sample is the first at or after it.

What the bench plays
--------------------

- PHY: four lane clocks, each with its own period and phase, sending radio samples in time with a radio
  clock, with a per-lane delay of whole words, markers, fill words and other control words. A lane that
  falls more than 16 words behind radio time skips ahead, as a PHY does after it has lost lock. Unless a
  run says otherwise, lane 0 is the last lane (delays of 4, 2, 0 and 1 words), so that its buffer is
  nearly empty when it is read.
- Tester: ``scan_clk`` runs at 10 ns in every run, with ``scan_mode`` and ``scan_en`` at 0, where it must
  change nothing. Every run but the workload ends by selecting it (see Scan clock).
- Equalizer: takes ``out_data`` with ``out_ready`` always high, random, or random with long stalls, and
  sends headers, tails, taps and phase errors on the return link. Each packet is released by an output
  event of its stream (enable, first body beat of a symbol, body done, symbol done, or symbol done on every
  stream), or by a scenario step at a cycle that the bench works out (ulrx10's firstbeats). A stream's
  packets keep their order. Packets queue by canceller lane (streams 4k to 4k + 3 on lane k, two lanes at
  eight streams and three at ten), and the lanes take turns. Runs that ask for one order (the worst-order
  runs, ulrx10's workload, tapsbehind and firstbeats) keep one queue in the list's order instead.
- Lane falling behind (laneerror, underflow): the lane's delay grows by one word at a time, each step
  right after a sample, so that the lane never drops three words in a row. Three in a row leave four lane
  words, 34.6 core cycles, between two writes, and the watchdog, which counts 32 core cycles, takes the
  lane down.
- Host: four-phase register accesses at times unrelated to ``core_clk``.
- Scenario steps that need exact timing hold ``out_ready`` low or high for a while, and hold the return
  link between packets.

What the bench checks
---------------------

- Every beat against the expected head or body sequence of its stream: data and tag exactly, order within
  a stream's heads and within its bodies. Where a lane goes down, a sample may take its value for a zero
  input instead, and the down and realign tag bits are then free. The number of such down stretches, the
  realign flags and a lane still down at the end are checked. A body beat whose second sample reads zero
  where the model has another value took that sample from a down vector, and must be flagged down. This
  check is on for ulrx10, and for ulrx only with ``+body_down_check``, because ulrx takes a body beat's
  down flag from its first sample alone (ULRX interface specification, section Stream output).
- Down stretch checked exactly (downflag, realignpair, realignhead, downstretches): a lane is reset just before it sends a given sample
  and rejoins at a given marker. The vector from which its antenna reads zero depends on how many of its
  words the buffer held, so the generator gives each beat's down flag for 32 starts, from 24 vectors before
  the reset sample to 7 after, and the bench takes the start from the first sample of any stream on that
  antenna that shows a zero input. At the end of the run every beat of those streams must equal the model's
  beat for a stretch from there to the rejoin: each sample present or zero by its own vector, the down flag
  from the first sample of a body beat in ulrx and from either sample in ulrx10, and a head beat flagged
  when its first sample lies between the first and last down samples of its head. The bench prints the
  number of beats that differ for each stream and fails on the first. Where a lane has several events
  (downstretches), the start of each stretch is taken from the first zero input at or after its earliest
  candidate, and each beat's flag from the one stretch whose candidates reach its samples, or every sample
  of its head. The generator checks that no beat is within reach of two stretches and that no other flag
  moves with a stretch's start.
- Head span (headrate): each corrected head of the run's one stream, held whole before its tail comes,
  must leave its last beat at most 200 cycles after its first. The head queue passes about 0.8 samples a
  cycle (ULRX design plan, section Rates), 160 cycles for 128 samples, and the bound adds a quarter
  because that rate is given as an approximate figure.
- ``ID`` after reset, bits 15:8 the stream count that the bench was built for.
- ISI turnaround: when a tail's last beat is accepted while the bench has already seen the first body beat
  of the head's symbol (so sample 0 is held), and ``out_ready`` stays high, the first corrected head beat
  must be valid within 17 cycles.
- Return link: ``ret_ready`` low in the cycle after every header, no stop inside a tail payload, low
  during a core reset and for 16 cycles after it.
- Stream output: ``out_valid`` held with ``out_data`` and ``out_tag`` unchanged until the transfer, low
  during a core reset, no beat for a disabled stream.
- Register port: reset values, read-back of ``SYMBOL``, ``LOOP`` and ``FREQ``, ``reg_ack`` never rising
  without a request or during a core reset, never falling while the request is high.
- No unknown value on ``out_valid``, ``ret_ready``, ``reg_ack`` or a valid ``out_tag`` after reset (this
  only bites in a four-state simulator).
- At the end of a run: ``ERROR`` against the expected bits, ``INTEG`` of every stream against the model,
  ``LANE_STATUS``.
- Deskew: the bound ends 2 lane cycles of the slowest lane plus 7 core cycles after the last lane's marker
  word appears at its pins, that is after the lane clock edge that sends it plus the PHY clock-to-out that
  the bench applies. The release is not visible at the ports, so the bench reads ``LANE_STATUS`` at a fixed
  distance from the bound. It raises ``reg_req`` just after the core edge that lies four cycles before the
  last core edge within the bound. Two synchronizer edges, the two cycles to the sample and the access cycle
  put ``reg_ack`` on the second core edge past the bound, and the read returns the status as it stood after
  the first edge past the bound. The bench checks that ``reg_ack`` rose on exactly that edge, so a request
  path of another length fails the check instead of loosening it.
- Deskew allowance: ``LANE_STATUS`` may lag the release by one cycle, so every release within the bound
  passes. A release on the second core edge past the bound or later fails, which means that every release
  more than one core cycle late fails. A release on the first edge past the bound, up to one core cycle
  late, passes when the status does not lag (as in this RTL). That one core cycle is the whole allowance.
  Every run checks the first release after the core reset, and skew also checks the rejoin of its lane
  12 words late.
- Deskew at every release: ``make deskew`` runs every run of both benches (see Runs) in the simulator with
  ``tb/ulrx_deskew_probe.sv`` bound in, which hands the bench the deskew's release decision
  (``u_deskew.marker_release``) and its lane states, since the release is not visible at the ports. At
  every release on markers, the lanes running after it must all have been released on the same marker,
  and the release edge must lie within 2 lane cycles of the slowest of them plus 7 core cycles after the
  latest of their marker words at the pins (ULRX design plan, section Rates, Deskew latency). A release
  that leaves a joining lane behind has run the full stop, and its bound is 128 core cycles longer. Each
  run prints its worst ordinary release as ``FIGURE deskew_release_ns``. The sign-off command's benches
  leave the probe out, because they may not reach inside the design and its mutant builds have no such
  signal.
- Power-up: outputs are judged only once the first core reset has acted, since before that they are the
  registers' start values. The core reset needs two synchronizer edges and a register edge, so beats,
  turnarounds and held valids count only from the end of the first reset, and the reset levels of
  ``out_valid``, ``ret_ready`` and ``reg_ack`` are checked from the seventh cycle of a reset. Every clock
  starts from a defined state, so the core clock's phase does not depend on the start values.
- Realign: the tag bit is checked exactly in every run without lane events. In the second part of
  corereset the streams are enabled before the first release after the reset, so sample 0 of each stream
  is the first sample at or after a vector that took in joining lanes, and only the first head beat carries
  the bit. Runs with lane events check only a minimum count, since the rejoin index is not known, except
  rejoin, downflag, realignpair and realignhead, where the bit is checked exactly on every beat.
- Lane errors: after a false marker on a running lane, ``ERROR`` must read exactly its alignment bit and
  ``LANE_STATUS`` must show the lane not running. Writing 1 to the bit must clear it. After the buffer
  overflows, ``ERROR`` must read exactly the overflowed lanes' buffer bits and ``LANE_STATUS`` must show the
  remaining lane alone running.
- ``INTEG`` written next to the loop's update: for each stream the generator gives eight candidate beat
  lists, one for each sample boundary around the update at which the write can reach the integrator, and
  one for the write and update in one cycle, where the write wins. The bench drops every candidate that a
  beat of the stream rules out. Exactly one must be left, the final ``INTEG`` must be its value, and at
  least one stream must have met the update in its cycle.
- Stream stop and restart: beats of the stopped stream must be a prefix of its old sequence up to 31
  cycles after the stop, and the restarted stream's beats must match a sequence of their own from sample 0.
  The start index is not visible, but with 256-periodic data only ``OFFSET`` and the antenna matter.
- ``FREQ`` and ``INTEG`` written while a stream runs: the bench holds the stream with ``out_ready`` low,
  writes both, reads them back and reads ``PHASE``. The generator gives the phase before each of 24
  candidate samples and the body beats that follow from each, and the phase read selects one. Every
  later beat must then match that sequence exactly.
- Ring overrun: the ``ERROR`` bits 16 + s (23:16 at eight streams, 25:16 at ten) are expected set in the
  run that holds ``out_ready`` low beyond 448 samples, and clear in every other run.
- Every lane down: each body beat from 2,000 cycles after the last lane is lost must be zero and flagged
  down, and 200 consecutive samples of stream 0 must take 9 cycles each, within 12 cycles in all.
- A watchdog on simulated time, on output progress, and on each stream that still owes beats (20,000
  cycles without one of its beats).
- The bench's own timing assumption: a phase error must arrive before the symbol start that the case
  assumes, or the run fails. One aimed at a later symbol may arrive up to that symbol's start, since it is
  held until then with the same outcome.
- Scan clock, at the end of every run but the workload: the register port on ``scan_clk`` (see Scan
  clock).
- First beats of three canceller lanes in one cycle (ulrx10's firstbeats, see Release 3.0): every
  turnaround within 17 cycles, and at least one trial in which the three first beats leave in three
  consecutive cycles.

Runs
----

These are ulrx's runs; ulrx10's are listed under Release 3.0. Each run is selected with ``+test=NAME``.
Findings are those of the ULRX design review. The design's own
bench holds the first twelve runs, which is as many as the sign-off command takes. The others form a
second bench of the same testbench (``[[extra_bench]]`` in the sign-off configuration), which the sign-off
command runs for coverage and mutants only, so they are not part of its bench check and do not count at a
release.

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
       right one, the first head released uncorrected, ignored header fields. ``LOOP`` at KP = 3, KI = 8.
       ``FREQ`` and ``INTEG`` of stream 4 written in the body of its last symbol while ``out_ready`` holds
       it, with ``PHASE`` read to find the first sample that they reach.
     - DR4, R5
     - Return link; Where two requests meet (``FREQ`` write)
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
       lane reset ends. ``LOOP`` at KP = 5, KI = 11.
     - DR8, R3
     - Lane states; Resets
   * - ppm
     - Lanes at 8,136 and 8,140 ps with a radio at 8,190 ps, so fill words are frequent, other control
       words among them; 256-sample symbols with H = 2. ``LOOP`` at KP = 6, KI = 12. ``out_ready`` held low
       for 4,400 cycles (about 540 samples), so every stream overruns its ring and sets its ``ERROR`` bit;
       the data stay exact because the ring then holds the same 256-periodic samples.
     - DR9
     - Lane input; Streams (ring overrun)
   * - corereset
     - Core reset in mid-traffic and in mid-tail with ``reg_ack`` high; a write raised during the reset and
       carried out after it; the completed write not repeated; an access in the first cycle after a second
       reset; reconfiguration with ``INTEG`` left at its reset value. The second reset ends just after a
       marker, and the streams are enabled before the first release, so they start at ``OFFSET`` and the
       realign bit is expected on their first head beat alone.
     - DR10, DR11, R2, R6
     - Register port; Return link; Resets
   * - backpressure
     - Random ``out_ready`` with stalls of 1,500 cycles; two tails that never return, so their heads time
       out and leave uncorrected. ``LOOP`` at KP = 2, KI = 7. Stream 1 is stopped while it catches up after
       a 300-cycle stall, so body samples are in flight, and started again 22 cycles later on antenna 3
       (``STREAM_CFG`` written while it ran) with a new ``INTEG``. Its new sequence is checked exactly,
       from its uncorrected first head on.
     - R5
     - Return link (tail timeout); Streams (stop and restart)
   * - antennaloss
     - Lock lost on lane 1 in mid-head, kept low to the end. Streams on antenna 1 go on with flagged zeros,
       their heads are still corrected, and the return link keeps moving. From symbol 4 every lane has lost
       lock, and every stream runs on zero vectors, one every 9 cycles.
     - R4
     - Resets (lane alone); Lane states (zero vectors)
   * - skew
     - Lanes 6 and 12 words late. Deskew bound at the first release after core reset and at the rejoin of
       the lane 12 words late.
     - DR8
     - Lane states (release); deskew latency
   * - laneerror
     - A false marker on lane 2 between two samples takes the lane down and sets its alignment bit, which
       is then cleared, and the lane rejoins. Then lane 0 falls 40 words behind, one word every two lane
       cycles, so lanes 1 to 3 overflow their buffers and stay down to the end, while lane 0 runs alone
       and stops for the full 128 cycles at every marker.
     - DR7
     - Lane states (overflow, alignment error); ``ERROR``; ``LANE_STATUS``
   * - rejoin
     - Antenna data that repeat every 2,048 samples, the streams enabled in a fixed window, and lane 1 reset
       for 800 ns once it has sent sample 3,684, so that it rejoins at the marker before sample 4,096. The
       data and realign bit of every beat are checked exactly, except the samples of antenna 1 while its
       lane is down.
     - DR8
     - Sample index; Streams (start index); Stream output (realign)
   * - integwrite
     - All streams on antenna 2, 4 samples apart, with a phase error due at symbol 3. Each stream's
       ``INTEG`` is written 5 or 9 cycles after its body beat of samples 252 and 253 of symbol 2, which puts
       the write 4 cycles before, in or 4 cycles after the loop's update, since the engine serves a stream
       every fourth cycle.
     - none
     - Where two requests meet (``INTEG`` write and the loop's update)
   * - downflag
     - Antenna data and stream enable as in rejoin. Streams 1, 2 and 3 read antenna 1. Stream 3 starts at
       ``OFFSET`` 253, which is lowered to 3 at its symbol 1, so from vector 1,277 on it reads 250 vectors
       behind and then catches up. Lane 1 is reset just before it sends sample 1,284 and rejoins at the
       marker before sample 1,536. Stream 3 thus reads vectors in which lane 1 ran after the lane went down,
       and zero vectors after it rejoined. Streams 1 and 2 read close behind at ``OFFSET`` 100 and 255, so
       that the start of the down stretch falls in a body of stream 1 and a head of stream 2. The down
       stretch of antenna 1 is checked exactly.
     - DR30
     - Stream output (down flag); Resets
   * - realignpair
     - A marker before every multiple of 64 and a radio sample every 8,280 ps. ``out_ready`` is held low
       for 2,100 cycles, about 240 vectors, from stream 0's first body beat of symbol 1 at vector 1,382, so
       every stream reads far behind. Meanwhile lane 1 is reset at sample 1,460 and rejoins at 1,536, and
       lane 3 is reset at 1,504 and rejoins at 1,600. Every stream must flag its first sample at or after
       1,536 and its first at or after 1,600. The down stretches of antennas 1 and 3 are checked exactly.
     - DR31
     - Stream output (realign)
   * - shortsymbol, shortsymbolwide
     - Every stream with eight enabled taps (delays 120 to 127, later also random), ``out_ready`` always
       high, each tail sent once its head has left and one phase error a stream sent with its taps.
       shortsymbol runs at H = 2 and L = 34, shortsymbolwide at H = 128 and L = 160. Heads time out at the
       canceller's choice and are checked as in dueheads. ``ret_ready`` may stay low after a tail header
       for at most one correction and eight head releases, (8 H + 80) + 8 (1.25 H + 11) cycles (204 and
       2,472, Return link; the check adds nothing for a tail taken before its head was written),
       ``ERROR`` is read every microsecond and no ring may overrun. Prints
       ``FIGURE tail_wait_cycles``. ``make short-symbol-fails`` runs the same stimulus at H = 2 and L = 4,
       which must fail.
     - none
     - Return link; Streams (ring overrun)
   * - realignhead
     - Markers and sample period as in realignpair, H = 128 and L = 256, ``out_ready`` always high, at most
       three enabled taps and tails sent as usual. Lane 1 is held in reset for five samples (about 44
       cycles) and rejoins at vector 1,536, lane 3 likewise at 1,600, then lane 0 at 1,792 and lane 2 at
       1,856. Each stream's ``OFFSET`` puts vector 1,536 at another head position from 0 to 63, so that
       every stream holds two realign vectors in one head twice, and both head beats must be flagged. The
       four down stretches are checked exactly.
     - none
     - Stream output (realign)
   * - stopstart
     - H = 32 and L = 256, every stream running, ``out_ready`` always high and tails sent as usual. Stream 1
       is stopped sixteen times, at a random moment while it sends body beats (up to 900 cycles after the
       first body beat of its symbol 0 or 1), and set running again 40 to 300 cycles later; the moments
       come from a seed in the case. Each run repeats the restart list from its start and its beats are
       checked up to the stop; the stream must send a body beat within 20,000 cycles of each restart, and
       the last run sends its three symbols whole and is then stopped. ``make stop-start-fails`` runs it
       on a copy of the RTL without the half-pair drop, which must fail.
     - DR48
     - Streams (stop); ULRX design plan, Internal interfaces (body credits)
   * - downstretches
     - Markers and sample period as in realignpair, H = 64 and L = 256, at most three enabled taps. Lane 3
       is held in reset and rejoins at a marker sixteen times, from vector 832 to 4,928, so that every
       down stretch entry of ring 3 is used twice. The stretches last 45 to 300 vectors and start at even
       and odd vectors, and each rejoin lies at least 96 vectors ahead of the next reset. Five streams read
       antenna 3 (six in ulrx10) at even and odd ``OFFSET``, and ``out_ready`` is held low for 1,800 cycles
       at every third symbol of stream 0, so that stretches are read close behind and about 200 vectors
       behind. Each beat's down flag is taken from the model for the start of the one stretch whose start
       candidates can reach it, and all sixteen stretches are checked exactly.
     - none
     - Stream output (down flag)
   * - headrate
     - One stream with H = 128 and L = 1,024, ``out_ready`` always high, a taps packet with every tap
       disabled, and each tail sent once its symbol's first body beat has left, so that the head is held
       whole. Each corrected head must take at most 200 cycles from its first beat to its last. Prints
       ``FIGURE head_span_cycles``.
     - DR33
     - ULRX design plan, Rates (head queue)
   * - dueheads
     - Streams 0, 2 and 3 on canceller lane 0 with eight enabled taps (delays up to 127), H = 128 and
       L = 290, each tail sent once its symbol has left. A correction takes about 1,094 cycles of the lane
       and a symbol about 2,508, so a tail nearly always waits when the lane turns idle. After four symbols
       stream 1 is enabled on the same lane and its taps sent. Which heads time out is left to the canceller,
       so each head is checked against the model's corrected or uncorrected beats as its flag says and the
       turnaround is not measured. ``ERROR`` is read every microsecond and no ring overrun bit may be set.
       At the end a head after the first that left uncorrected must have set the tail-timeout bit, and the
       mismatch bit must be set exactly when a tail was taken for such a head.
     - DR32
     - Return link (first head, tail timeout); Streams (ring overrun)
   * - earlytail
     - Streams 0 and 1 on canceller lane 0 with eight enabled taps, H = 128 and L = 1,024. Stream 0 sends
       each tail as soon as its head has left, so the lane takes tail k at once and waits about a symbol
       for head k + 1. Stream 1 is enabled just after stream 0's tail 0 is taken, so that its first head
       falls due while the lane waits. Its tail 2 is never sent, so its head 3 times out when head 5
       starts, again while the lane waits. Stream 0's heads begin 600 samples after stream 1's, so a lane
       that served neither due head before stream 0's next head ended would hold stream 1's reader more
       than 700 samples. Stream 0's heads after the first must leave corrected, and each head of stream 1
       is checked against the model's corrected or uncorrected beats as its flag says. ``ERROR`` is read
       every microsecond with no ring overrun bit allowed. At the end the tail-timeout bit must be set,
       and the mismatch bit exactly when a tail was taken for a head that left uncorrected. The run was
       seen to fail in both blocks at commit 39115ce, on a ring overrun of stream 1.
     - none
     - Return link (early tail, first head, tail timeout); Streams (ring overrun)
   * - lanedrop
     - Lanes 1 and 3, which run last and feed no stream, are dropped eight times, by lock and by reset in
       turn, at read counts of 2 to 26 modulo 64 and away from markers. The bench aims each drop from the
       words that the lane has sent since its write side left reset, and the read count is one or two
       above the aim when the drop reaches the core. ``ERROR`` must read 0 after every drop and at the
       end. ``make ready-late`` runs it on a copy of the RTL in which ready reaches the deskew a core cycle
       after the write pointer (see Lane drop with a late ready).
     - DR35
     - Lane states (lane reset, loss of lock)
   * - lateclock
     - Lane clocks stopped while the lane resets go low and high, then started 10, 170, 330 and 500 core
       cycles after the core reset, carrying fill words and then markers. ``ERROR`` and ``LANE_STATUS``
       are read in turn, back to back. ``ERROR`` must read 0 until every lane has joined, and no lane may
       join before its clock runs. The streams then run as in the other runs. From random register values
       (see Lane bring-up).
     - DR34
     - Lane states; Resets; ULRX integration notes, Resets
   * - latelock
     - Lane clocks started 2 to 30 core cycles after the core reset with their lock low, and each lock
       raised 60, 600, 250 and 420 cycles after its clock. The checks of lateclock, and no lane may join
       while its lock is low. From random register values.
     - DR34
     - Lane states; Resets; ULRX integration notes, Resets

Results
-------

All twelve runs were run on the RTL in Verilator 5.046 (``--binary --timing``, ``--x-initial unique``,
``--x-assign unique``), from random start values (``+verilator+rand+reset+2``) and from all ones
(``+verilator+rand+reset+1``) with seeds 1 to 12 each, and with the simulator's default seed and start
values. All 300 runs pass. The twelve runs take 9.5 s of run time together, one after the other, after a
30 s build.

.. list-table:: Runs passed, each of the twelve runs with each seed
   :header-rows: 1

   * - start values
     - seeds
     - runs
     - passed
     - passed before the power-up fixes
   * - random
     - 1 to 12
     - 144
     - 144
     - 86
   * - all ones
     - 1 to 12
     - 144
     - 144
     - 1
   * - the simulator's default
     - default
     - 12
     - 12
     - 12

The power-up fixes are the two described under What the bench checks (outputs judged before the first
reset had acted, and a clock enable without a start value). Without them the bench failed at core cycle 2 or 3.
From random start values seeds 1, 2, 5, 6 and 12 failed, seeds 1 and 2 in every run but backpressure.
From all ones every run failed but backpressure with seed 9.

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
     - 0.4 s
     - 56 (16)
   * - link
     - 54 us
     - 0.7 s
     - 25 (16)
   * - worstorder
     - 52 us
     - 0.6 s
     - 35 (16)
   * - headhold
     - 43 us
     - 0.6 s
     - 56 (16)
   * - clockstop
     - 71 us
     - 0.7 s
     - 35 (16)
   * - lanereset
     - 88 us
     - 1.1 s
     - 24 (16)
   * - ppm
     - 38 us
     - 0.5 s
     - 119 (16)
   * - corereset
     - 65 us
     - 0.6 s
     - 35 (16)
   * - backpressure
     - 61 us
     - 0.9 s
     - none (``out_ready`` random)
   * - antennaloss
     - 64 us
     - 0.8 s
     - 33 (16)
   * - skew
     - 63 us
     - 0.8 s
     - 20 (16)

The workload gives ``FIGURE out_msps 983.23`` against the 983 required. The input limits it: lanes at
8,136 ps with a marker every 8,192 samples and a radio at 8,137 ps give 983.16 Msps, and the fit's
error is a few hundredths. In link the ``PHASE`` read selects sample 70 of symbol 7 as the first to meet
the new ``FREQ`` and ``INTEG``, and every later body beat matches exactly. In antennaloss 200
zero-vector samples of stream 0 take 1,800 cycles. In backpressure stream 1 restarts 22 cycles after
its stop.

New runs
~~~~~~~~

The run was ``signoff run signoff/ulrx.toml --only design,bench,coverage -j 4``. The design check passes, the
twelve runs of the design's own bench pass, and the coverage check, which also runs the second bench,
passes with 99.5% of lines and 97.9% of branches, as the design's own bench alone reaches. ``make deskew``
passes every run of both benches in the simulator.

.. list-table:: Second bench, Verilator, default seed
   :header-rows: 1

   * - run
     - simulated
     - run time
     - result
   * - laneerror
     - 72 us
     - 1.1 s
     - ``ERROR`` reads 400 after the false marker and 00E after the overflows, lane 2 rejoins, and lane 0
       runs alone to the end
   * - rejoin
     - 79 us
     - 1.2 s
     - one realign beat per stream, where the model puts it
   * - integwrite
     - 14 us
     - 0.3 s
     - streams 5, 6 and 7 meet the loop update in its cycle, and the write wins. Streams 0, 2 and 4 write
       4 cycles before it, 1 and 3 4 cycles after.

For integwrite we confirmed the cycles once in a copy of the bench that also printed the engines' update
and write strobes: the three streams that the beats place in the update's cycle are exactly those whose
write strobe and update coincide. On a copy of the RTL in which the update wins over the write, integwrite
fails::

    BENCH FAIL integwrite: stream 5 body beat 360 (symbol 3, sample 16): data f2dbf6d15eb11393, expected
    f2b0f70f5f0511ee

With the streams enabled 256 or 512 samples late (``+enable_shift``), rejoin fails on the first head beat
of stream 5 (``make deskew-fails`` runs the first). On a copy of the RTL with the watchdog and alignment
bits of ``ERROR`` swapped, laneerror fails::

    BENCH FAIL laneerror: ERROR after a false marker on lane 2: register 014 reads 00000040, expected
    00000400 under mask 00ffffff

Down flag, realign and head rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

downflag, realignpair and headrate pass in both blocks (``make deskew``, the simulator, seed 1). In
downflag lane 1 reads zero from vector 1,282 to 1,535, and every beat of the streams on antenna 1 equals
the model's beat for that stretch, those of the stream that reads 250 vectors behind (3 in ulrx, 5 in
ulrx10) included. In realignpair lane 1 is down from vector 1,458 to 1,535 and lane 3 from 1,501 to 1,599,
and every stream flags exactly two beats realign, those of its first samples at or after 1,536 and 1,600.
In headrate every corrected head takes 159 cycles from its first beat to its last (``FIGURE
head_span_cycles 159``), 0.80 samples a cycle, against the bound of 200.

Each of the three runs fails on the RTL before its mend (commit c6e4b8d), in ulrx::

    BENCH FAIL downflag: stream 1 body beat 270 (symbol 1, sample 156, vector 1280) with lane 1 down from
    vector 1281 to 1535: tag 481, expected 401
    BENCH FAIL realignpair: stream 5 body beat 351 (symbol 1, sample 446): tag 405, expected 605
    BENCH FAIL headrate: stream 0 head 1 took 344 cycles from its first beat to its last, bound 200

and in ulrx10::

    BENCH FAIL downflag: stream 2 body beat 269 (symbol 1, sample 154, vector 1279) with lane 1 down from
    vector 1281 to 1535: tag 482, expected 402
    BENCH FAIL realignpair: stream 6 body beat 282 (symbol 1, sample 308): tag 406, expected 606
    BENCH FAIL headrate: stream 0 head 1 took 344 cycles from its first beat to its last, bound 200

realignhead passes in both blocks on the current RTL (the simulator, seed 1, with and without the deskew
probe). Lanes 1, 3, 0 and 2 read zero from vectors 1,490, 1,552, 1,747 and 1,807 to their rejoins, and
every stream flags four head beats realign, two in each of its heads of symbols 3 and 4 (4 and 5 at
``OFFSET`` 0). With the head hold of commit eb11316, which kept one realign position a bank, the run fails
on the earlier vector of the first pair, in ulrx and in ulrx10::

    BENCH FAIL realignhead: stream 6 head beat 226 (symbol 3, sample 61): tag c16, expected e16
    BENCH FAIL realignhead: stream 8 head beat 201 (symbol 3, sample 11): tag c18, expected e18

stopstart passes in both blocks at commit 5390c90 (the simulator, seed 1): stream 1 starts again after
every one of its sixteen stops and sends its last three symbols whole. On the RTL of commit 103cd93, whose
output kept a stopped stream's half body pair and its credit, and on the same RTL as ``make
stop-start-fails`` builds it, the stream stalls after its twelfth restart in ulrx and its eighth in ulrx10::

    BENCH FAIL stopstart: stream 1 sent no body beat of symbol 0 within 20000 cycles of restart 12
    BENCH FAIL stopstart: stream 1 sent no body beat of symbol 0 within 20000 cycles of restart 8

downstretches passes in both blocks on the current RTL (the simulator, seed 1). Lane 3 reads zero from
vectors 784, 1,008, 1,231, 1,498, 1,803, 2,007, 2,397, 2,673, 2,944, 3,153, 3,599, 3,773, 4,073, 4,288,
4,611 and 4,806 to its sixteen rejoins, six even starts and ten odd, and every stream flags sixteen
realign beats. The run kills the sign-off mutant that inverts the test of an even sample against the
start of stretch entry 5 of ring 3. We applied the inversion to a copy of the ring, once for that entry
of ring 3 alone and once for every entry of every ring, and both fail in both blocks. With entry 5 of
ring 3 alone, stretches 5 and 13 (from vectors 1,803 and 4,073) are the ones missed::

    BENCH FAIL downstretches: stream 0 head beat 462 (symbol 14, sample 0, vector 4096) with lane 3 down
    from vector 784 to 831: tag 870, expected 8f0

and the same line in ulrx10, where the first wrong beat of stream 8 is a head beat at vector 1,802. The
vectors in the message are those of the stretch whose start candidates reach the beat, and of the first
stretch for a beat that no candidate reaches, as here.

Short symbols
~~~~~~~~~~~~~

At H = 2 and L = 34 the longest wait is 170 cycles in ulrx and 196 in ulrx10, against a bound of 204, and
at H = 128 and L = 160 it is 1,529 and 1,199 cycles, against 2,472 (the simulator, seed 1, at commit
64ce217). A first bound that allowed H x 8 + 70 cycles for the correction, 194 at
H = 2, failed by one cycle in ulrx10 at L = 34 and in both blocks at several L up to 256::

    BENCH FAIL shortsymbol: ret_ready low 195 cycles after stream 7's tail header, bound 194

so the interface allows H x T + 80 cycles for the correction. At H = 32 and L = 64 the longest wait was 446
and 442 cycles, and at H = 64 and L = 96 it was 635 and 543, under the bounds of 744 and 1,208. At H = 2 and
L = 4 (``make short-symbol-fails``) the return link stops for good in both blocks::

    BENCH FAIL shortsymbolold: ret_ready low 30001 cycles after stream 5's tail header, bound 30000

No run has yet set a ring-overrun bit, so the bench's overrun check has not been seen to fail on a bad
input. The runs compare corrected data only on the heads that the canceller corrects, since most heads
time out at these settings, and they send one phase error a stream, with its taps.

Deskew
~~~~~~

The check in the sign-off benches reads the status after the first core edge past the bound, as set out
above. ``make deskew`` measures every release on markers in all 28 runs of ulrx's two benches (the
simulator, seed 1, commit d8fbe9b). The worst release comes 18.981 ns after the latest marker word at the pins, against a
bound of 22.859 ns, so 4.1 core cycles early.

.. list-table:: Deskew releases, make deskew
   :header-rows: 1

   * - run
     - releases
     - worst release after the marker at the pins
   * - workload, turnaround, link, worstorder, headhold, backpressure
     - 8 or 9 each
     - 18.975 ns
   * - clockstop, ppm, corereset, antennaloss, rejoin
     - 11 to 23 each
     - 18.981 ns
   * - lanereset
     - 25
     - 18.955 ns
   * - skew
     - 20
     - 18.885 ns
   * - laneerror
     - 13, and 8 after a full stop
     - 18.975 ns, and 138.543 ns after a full stop (bound 143.307 ns)
   * - integwrite
     - 7
     - 18.975 ns
   * - underflow
     - 15, and 7 after a full stop
     - 18.975 ns, and 138.543 ns after a full stop
   * - downflag, headrate, dueheads
     - 8 to 10 each
     - 18.975 ns
   * - realignpair, realignhead
     - 45 each
     - 18.969 ns
   * - shortsymbol, shortsymbolwide
     - 8 each
     - 18.975 ns
   * - downstretches
     - 97
     - 18.981 ns
   * - lanedrop
     - 13
     - 18.851 ns
   * - lateclock, latelock
     - 8 each
     - 18.915 and 18.837 ns

``make deskew-fails`` shows the release check failing with ``+deskew_tighten_ns=4``, which moves the
bound 4 ns earlier. workload then fails at the marker before sample 1024::

    BENCH FAIL workload: deskew release of lanes 1111 at 8641.437 ns, 18.975 ns after the marker before
    sample 1024 at the pins, bound 18.859 ns (full stop 0) (time 8642.379 ns, core cycle 9175)

An earlier copy of the bench, which watched the deskew's running bits at the first release only, gave
18.05 to 18.86 ns. The earlier form of the LANE_STATUS check raised the request one core cycle before
the bound, so its access was acknowledged 4.4 to 5.4 core cycles after the bound, and a release about
four cycles late would have passed.

.. list-table:: Deskew, default seed
   :header-rows: 1

   * - run, release
     - release after the marker at the pins
     - bound
     - status read after
   * - workload and eight more runs, first
     - 18.09 ns
     - 22.86 ns
     - 23.74 ns
   * - ppm, first
     - 18.69 ns
     - 22.87 ns
     - 23.40 ns
   * - lanereset, first
     - 18.49 ns
     - 22.86 ns
     - 23.20 ns
   * - skew, first
     - 18.86 ns
     - 22.86 ns
     - 23.57 ns
   * - skew, rejoin of the lane 12 words late
     - 18.05 ns
     - 22.86 ns
     - 23.70 ns

In that copy we moved the bound earlier so that the measured release fell a given time after it.
In workload, ppm, lanereset and skew (first release) the runs pass with the release 0.05 core cycles early,
and 0.5 and 0.95 cycles late, and fail with it 1.05, 1.5 and 2 cycles late. The rejoin in skew passes
0.85 cycles late and fails 1.05 and 2 cycles late. With the release 2 core cycles late, workload fails
with "first release after core reset: lanes 0000 running at the first core edge past the bound
169.091 ns (marker at pins 152.886 ns)". With the request raised one cycle early, workload fails with
"LANE_STATUS acknowledged at 176.625 ns, not on the second core edge after 175.745 ns".

The bench was seen to fail on bad inputs: on a missing case, and on copies of the RTL with the output
rounding of the canceller changed (five runs fail), with ``ret_ready`` held low 12 cycles after reset
instead of 16 (every run fails) and with the lane ingress taking another control word as a sample (ppm
fails). The model's tests were seen to fail on a copy of the model with the derotation rounding and the
due rule changed.

Mutants
~~~~~~~

The sign-off command's first passing mutant check left eight survivors (29 of 30 caught and 17 of 20 in
control logic now). Four remain in the last whole sign-off run: the tail macro's ``ce_in``, the deskew's
``idle_count`` reset value, the reader's ``!have_needed`` and ring 0's ``realign_index`` load, each
explained below as not visible at the ports. We rebuilt the bench on copies of the RTL with
each one made by hand (in the module, so in every instance of it) and ran all twelve runs (default seed).

.. list-table::
   :header-rows: 1

   * - survivor
     - test added
     - result
   * - core clock mux, ``scan_mode`` inverted at the AO22 pin B2
     - ``scan_clk`` at 10 ns in every run
     - caught by all twelve runs
   * - ``LOOP`` writes ignored
     - ``LOOP`` at other values in link, lanereset, ppm and backpressure, and read back
     - caught by those four runs
   * - derotator ``body_dropped`` stuck at 0
     - stream stop and restart with body samples in flight (backpressure)
     - caught: the restarted stream stops for good
   * - Gray bit 0 of lane 0's write pointer stuck at 0 in the synchronizer
     - lane 0 last by default, deskew bound at the first release in every run
     - caught by ten runs (lanereset and skew have another last lane)
   * - ring 0 ``realign_index`` load condition inverted
     - realign bit checked exactly where it is known (corereset)
     - not caught, and not visible at the ports. The index register loads ``release_index`` in every
       other cycle, and that register holds the released index for at least two cycles before each
       release, because the deskew releases at most one vector every 3 cycles. So the value taken with
       the realign strobe is the same.
   * - reader ``!have_needed`` stuck at 1 in ``fetch_wanted``
     - none
     - not caught. The reader then fetches the word after the needed one again while it already holds
       both. This only takes spare ring cycles (a read waits at most NSTREAM cycles either way) or, after
       an overrun, refreshes a word with what the ring then holds, which the specification allows.
   * - tail macro ``ce_in`` stuck at 1
     - none
     - not caught. The macro then reads in idle cycles too, and the lane uses the read data only in the
       cycles in which it enabled the read.
   * - deskew ``idle_count`` reset value, bit 4 stuck at 0
     - none
     - not built. The reset value is zero already, and the count is cleared in every cycle in which
       the lane is not running.

With the second bench added we ran ``signoff run signoff/ulrx.toml --only mutants -j 4`` again. It
catches 29 of 30 and 17 of 20 in control logic, as before, and the same four survive. The exact realign
check of rejoin does not catch the ring's ``realign_index`` load either, for the reason given above.

On the 3.0 RTL with every second-bench run of commit 0ca5469, ``signoff run signoff/ulrx10.toml --only
bench,coverage,mutants`` passed: 86.7% of all logic and 90.0% of control logic caught by the design's own
bench, with 97.7% of lines and 96.0% of branches covered. Three mutants survived::

    survivor 23 (all): rtl/ulrx_head_hold.sv:169: g_stream[7].u_head_hold.write_start inverted in 'write_start || !realign_seen[write_bank]'
    survivor 94 (control): rtl/ulrx_deskew.sv:233: bit 4 of the value after 'idle_count[lane] <= '0;' stuck at 0
    survivor 97 (control): rtl/ulrx_stream_reader.sv:150: '!have_needed' stuck at 1

Survivor 23 puts a realign vector at sample 0 of a head into the bank's second slot when the bank's
previous head held one; no run places a realign vector at a head's first sample, so it needs a better
test. Survivor 94 is the one described above. Survivor 97 was not examined.

In ulrx's release attempt at commit 85aee73 the sign-off command's mutant check passed with 90.0% of all
logic and 90.0% of control logic caught by the design's own bench, and five survived: 3 (the ring's
stretch compare, ``rtl/ulrx_sample_ring.sv`` line 237, ring 3 entry 5), 11 (``rtl/ulrx_return_rx.sv``
line 232, ``spare_bank`` stuck at 0), 23 (as above, stream 7), 94 and 97 (as above). Mutant 23 also moves a
second realign vector of a head into the first slot. Applied by hand to every stream's head hold, it
fails realignhead in ulrx (the simulator, seed 1: ``out_tag unknown while out_valid``, from the second
slot that it never writes); realignhead is a run of the second bench, which the mutant check does not
run, and the design's own bench holds its twelve runs. Mutants 3 and 11 were not examined. ulrx10's mutant check in the same attempt passed with 86.7% of all
logic and 90.0% of control logic; survivors 3, 23, 94 and 97 as in ulrx, 14 (``rtl/ulrx_lane_ingress.sv``
line 34, a reset level of lane 3 stuck at 0) and 30 (``rtl/ulrx_stream_reader.sv`` line 390, bit 0 of
stream 6's head credit stuck at 1), neither examined. These survivors have no better test yet. The first run of that
command stopped in the coverage and mutant runs on the short-symbol cases' tails beyond the bench's
array of 16,384 beats, which Verilator reports and the simulator did not; the bench holds 65,536 beats
since commit 0ca5469.

In the release run of 3.0 (commit fd3450a) the mutant check gave the same figures and the same survivors
in both blocks as in that attempt.

In the release run of 2.0 (commit 5924089) the mutant check caught 30 of the 30 mutants drawn from all
logic (three set aside by rule, one equivalent) and 17 of 20 in control logic. Three survived there: the
deskew's ``idle_count`` reset value, the reader's ``!have_needed`` and ring 0's ``realign_index`` load,
each explained above. The tail macro's ``ce_in`` was not among the survivors of that run.

On the 2.1 RTL (``--only lock,design,bench,coverage,mutants`` at 54ef8ab) the check caught 29 of 30
and 17 of 20 in control logic, with coverage at 99.67% of lines and 98.07% of branches as in 2.0. The
control survivors are the same three. The new survivor of the draw from all logic is ``scan_clk``
stuck at 0 at the core clock mux's B1 pin: the locked bench never selects the scan clock, and only a
bench change could catch it at the ports. The scan shift simulation of the netlists (``make
scan-shift``) clocks every chain through that pin and would stop on it, but it is not a run of the
mutant check. The bench of release 3.0 selects the scan clock and catches it (see Release 3.0, Scan clock).

On ulrx10 (CI at commit 3a58836, ``--only lock,design,bench,coverage,mutants -j 8``, 688 s for the
mutants) the check passed: 93.3% of the mutants from all logic and 90.0% in control logic by the
design's own bench alone, which is what binds at a release, with three mutants set aside by rule and
redrawn (11, 16 and 24: a RAM's idle pins, unused reads, order of words or scan mode). The two control
survivors that the check names are those of ulrx: the deskew's ``idle_count`` reset value, bit 4 stuck
at 0 (survivor 94), and the reader's ``!have_needed`` stuck at 1 in ``fetch_wanted`` of stream 5
(survivor 97), each explained in the table above. The two mutants from all logic that the design's own
bench leaves are caught by the second bench: in the whole sign-off run on layout 8 (runs/ulrx10_layout.rst,
section Whole sign-off run with the record) mutant 14, lane 3's ingress ignoring its synchronized
``lane_rst_n``, failed the run skew, and mutant 30, bit 0 of stream 6's ``head_credit`` stuck at 1,
failed the run headhold; with both benches 30 of 30 were caught. The design bench already has the twelve
runs that it may hold, so neither run moves into it; a lane reset of lane 3 alone in one of its runs
was not tried. The scan clock mutant of 2.1 is caught (Release 3.0, Scan clock).

Four-state reset check
----------------------

Flops have no reset pin, so a register that is meant to be reset and is not starts unknown and can stay
unknown, which only a four-state simulation shows. ``tests/xcheck_tb.sv`` starts every clock at a
random time within its first period and leaves the resets unknown for up to 5 ns, then asserts them.
They are held until every lane has seen at least 8 lane cycles and 40 more core cycles have passed.
The core reset is released first and each lane up to 2 ns later. The bench then writes ``CONTROL`` to
enable all eight streams and runs 6,000 core cycles of lane traffic with random ``out_ready``. Each of
its four register accesses must complete its handshake. From four core cycles after the core reset is
asserted, the bench samples these outputs before every core edge:

.. list-table::
   :header-rows: 1

   * - output
     - must be known
     - RTL
     - netlist
   * - ``out_valid``, ``ret_ready``, ``reg_ack``
     - every cycle
     - checked
     - checked
   * - ``out_tag``
     - while ``out_valid`` is high
     - checked
     - checked
   * - ``scan_out``
     - every cycle
     - checked
     - not checked

``make xcheck`` runs the RTL with seeds 1 to 3, with the kit's cell models for the clock muxes and the
macros' behavioural models in ``tb/models``. In the netlist the reset of every register is a gate in
front of its D, as synthesis and layout left it, so ``make xcheck-netlist`` runs the same bench and
seeds on a routed netlist, ``XCHECK_NETLIST``, which is ``build/flow/final.v`` unless given. The
netlist runs as the scan shift simulation runs it: every cell as the kit's RVT model of the same cell
(the L and SL cells are renamed), without timing checks, with the flops' delay (see Netlist delays),
and with cells without connections (taps and fill) left out. ``scan_en`` and ``scan_mode`` are held
at 0. A cell with no model fails before the simulation starts, as do a missing netlist, model or
bench, a simulator error and a time-out (300 s for the three seeds).

``scan_out`` is tied low in the RTL. In the netlist each bit is the last flop of its chain, which in
functional mode can be a data register without reset, so the bench only prints its value at the end.
In every seed of the runs below 4 of the 16 bits were still unknown after 6,000 cycles.

``make xcheck-netlist-fails`` must see the check fail. ``tests/cases/xcheck_netlist_bad.py`` writes a
copy of the netlist in which every input of the gate in front of the ``u_output.out_valid`` register
that comes from the core reset synchronizer, through buffers and inverters only, is left open. In
``final.v`` that gate is an OA33x2 with the reset on A1 to A3, so D is unknown whenever the OR of B1
to B3 is 1. The target passes only if the check fails and reports ``out_valid unknown``.
``make signoff`` runs ``xcheck``, ``xcheck-netlist`` and ``xcheck-netlist-fails``, and ``make test``
runs ``xcheck`` and ``xcheck-fails``.

Netlist runs
~~~~~~~~~~~~

Both targets were run with the project at commit 68583bc on the routed netlist then in
``build/flow/final.v`` (10.9 MB, 91 cell types), with ``VERIF_BUILD=build/xcheck-net``. Times are for
the three seeds together, each simulation on 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - output beats, seeds 1, 2, 3
     - time
   * - ``make xcheck-netlist``
     - pass on every seed
     - 1,949, 1,957, 1,942 (as on the RTL)
     - 12.4 s
   * - ``make xcheck-netlist`` on ``placed.v``
     - pass on every seed
     - 1,949, 1,957, 1,942
     - not timed
   * - ``make xcheck-netlist-fails``
     - the check fails on every seed, 3,233, 3,249 and 3,220 faults
     - 0, 0, 0
     - 13.7 s

On the bad netlist ``out_valid`` is unknown in the first one to four checked cycles of the reset and
again from 2.75 to 2.78 us on (by seed), and no beat completes. Seed 1 reports::

    XCHECK: out_valid unknown (000000000000000x) at 5.463 ns
    XCHECK: out_valid unknown (000000000000000x) at 2764.581 ns
    XCHECK: 4 register accesses, 0 output beats, LANE_STATUS 0000010f, ERROR 00xxX000
    XCHECK FAIL: 3233 faults

The check does not cover:

- ``scan_out`` in the netlist (see above).
- Timing. Apart from the flops' delay in the netlist, the simulation has no delays, so glitches, setup
  and hold, and metastability in the synchronizers are not modelled.
- Resets after the first. This bench has no core or lane reset in mid-traffic (``ulrx_tb`` has).
- Data outputs (``out_data``, ``reg_rdata``), and other traffic than all eight streams enabled.
- Unknowns inside the macros. Their behavioural models skip a write whose enable or address is
  unknown, where a real macro could corrupt a word.
- Scan shift, which the scan shift simulation covers.

Netlist delays
--------------

In a netlist simulation without delays a gated clock rises a few events after the ungated tree, in the
same time step. A simulator that lets the flops on the ungated tree switch within those events gives
the gated sinks the next cycle's values: a macro behind a gate reads the next cycle's address and
select, a gated bank loads the next cycle's data, and shift loses a bit at every link into a gated flop.
Whether a simulator does so depends on the order in which it settles the events of one edge, and a
delay at the flops' outputs removes that dependence.

In every netlist simulation that we run (scan shift, the X check on the netlist, the second bench's runs
and the race run below) the flops therefore switch 20 ps after their clock edge. The value stands once,
in ``sim.delay_ps`` of ``flow/netlist_delays.toml`` (``NETLIST_DELAYS_TABLE`` in ``flow/verif.mk``), for
both blocks. Neither sign-off configuration gives it to the command's gate simulation, whose flop
models do not race (section Gate simulation). Its patterns name the DFFHQN and SDFH cells of every threshold voltage, and every pattern
must match a cell of the final netlist there. The DFFHQN pattern matches the synchronizers' first
stages, which stay off the scan chains.

- ``scripts/netlist_delays.py`` reads the table. In the simulation copy of the netlist, each instance
  whose name or cell matches a pattern becomes a wrapper of the kit's model of its cell, which passes
  every output on after the delay. The wrappers are written beside the copy (``netlist_delays.v``).
- 20 ps is far below the shortest half period (470 ps on ``core_clk``), so every new value still
  arrives long before the next edge, and any step above zero breaks the race.
- ``NETLIST_DELAYS=0`` leaves the delay out of every netlist target.

``make netlist-race`` runs one bench run (``RACE_RUN``, workload unless given, from seed 1) on a netlist
with clock gates (``RACE_NETLIST``, ``build/flow/synth/synth.v`` unless given), first without the
delay, where the run must fail with a failure line of the bench, and then with it, where it must pass.
It fails at once on a netlist without a clock gate, and also when the run passes without the delay.
The project's simulator passes the run without the delay, so the target builds both runs with
Verilator (``--binary --timing``) from the same files as the other netlist runs. On the first gated
netlist the builds took about 8 minutes without the delay and 20 with it, and the workload with the
delay ran for 36 to 43 minutes on one thread. Verilator's ``--threads 4`` did not shorten the run.

On that netlist the run without the delay failed in Verilator, but not at a clock gate
(``runs/netlist_race.rst``). Verilator orders the kit's flop models within a time step by their data,
so the second stage of the register request's synchronizer took the request one cycle early and the
acknowledge came one edge too soon. No flop or macro behind a gate took the next cycle's value, and
with a non-blocking flop model the run passed without the delay. No simulator that we ran has shown the
race at a clock gate that this section describes. The delay removes the race that Verilator shows, and
every netlist run keeps it.

Clock gates
-----------

Release 2.0 gates the clocks of the ring, head-hold, tail and tap-store macros in their wrappers, and
synthesis gates every register bank of eight bits or more that loads under one enable. Two kinds of
check stand for the gates.

- A bank whose gate replaces a recirculating multiplexer must hold, while its gate is closed, the value
  that it would have loaded. Every such gate is inferred by synthesis from the bank's own load enable in
  the RTL, so the RTL holds no gate enable apart from the load condition, and an RTL assertion of this
  kind would compare the load condition with itself. The equivalence checks compare the gated netlist
  with the RTL's recirculating form instead: the sign-off command's equiv and rtl checks and the
  project's equivalence job on the placed netlist. ``make equivalence-fails`` holds one bank's gate open
  in the placed netlist (``tests/cases/equivalence_bad.py``), and the job must end NOT-EQUIVALENT, which
  it does at ``reg_rdata[0]`` in frame 34.
- A stage gated on its valid must never be read after a skipped load. The canceller's tail word is the
  one such stage: it loads only after a tap that takes a store sample, and an assertion in
  ``ulrx_cancel_lane`` fails if a store sample is picked from a word that the last edge did not load. It
  runs in every bench run on the RTL. ``make gate-assertions-fails`` narrows the enable to even store
  samples (``tests/cases/tail_word_enable_bad.patch``), and the workload run must fail on the assertion
  without a pass line, which it does.

Release 2.1 gates the elastic buffers' read clocks too, and their enable is formed in the cycle from
registers (plan, Clock gates). The deskew unit counts the macro's output current at its read pointer
only after a read made while the synchronized pointer showed that word written. An assertion in
``ulrx_deskew`` keeps a copy of the read pointer and of that written bit at each read, delayed as the
head register is, and fails if a lane's head is taken as current while the copy names another pointer
or an unwritten word. Since every take needs a current head, no word can then be taken that was not read
at its pointer once written. It runs in every bench run on the RTL. ``make gate-assertions-fails`` also
registers the read enable (``tests/cases/read_enable_registered_bad.patch``), the fault of design
review DR22, and the workload run must fail on the assertion without a pass line, which it does at
lane 2.

Release 3.0's ``ulrx10`` keeps one tap bank a stream, and only the return link's order keeps a taps
write away from the copy of the same stream's taps into a canceller lane. An assertion in
``ulrx_canceller`` fails if a taps write lands in the words that the copy reads, in any cycle from its
first to its last read. It runs in every bench run on the RTL of both blocks. ``make
gate-assertions-fails`` also starts the copy at the tail's last beat in a ten-stream copy of the RTL
(``tests/cases/taps_copy_overlap_bad.patch``), and the bench run ``tapsbehind``, a taps packet directly
behind its stream's tail, must fail on the assertion without a pass line. Until the testbench runs
``ulrx10`` with that run, the target fails. A scratch bench of the return-link receiver and the canceller
alone saw the assertion fire in six cycles with the patch and stay quiet without it.

The ring, head-hold, tail and tap-store gates open on the registered select that also drives the
macro's enable pin, so a closed gate only hides an edge in which the macro would have done nothing. The macro's read data then holds its
last word instead of turning unknown, and the units read it only under their valid.

Release 1.1
-----------

Release 1.1 changes the ``ERROR`` bits of the elastic buffers and the ID revision (ULRX interface
specification, sections Lanes and Registers). The frozen 1.0 bench stays in ``tb/``, and the bench of
1.1 is ``tb/`` with ``eco/bench.patch`` applied, in the patched copy that the ECO builds
(``build/eco/src``). The patch makes these changes:

- Every ``ID`` check expects revision 02, and ``ERROR`` is cleared and checked on all 32 bits.
- laneerror expects its overflows in bits 3:0 alone, with bits 31:28 clear.
- The new run underflow (below) also reads ``ERROR`` in the first cycle after a core reset ends and
  expects zero. corereset reads ``ID`` with revision 02 in the first cycle after each core reset.

Two changes stand in ``tb/`` itself, since they change nothing for 1.0:

- The pass line is printed from a ``final`` block, only when the main sequence has completed and no
  check has failed. A simulator that lets the rest of a time step run after ``$finish``, or a check in
  another process that fails in the step in which the sequence completes, can then no longer leave a
  pass line behind a failure.
- The elastic buffer's simulation model drops a write whose data bits 31:0 equal
  ``+buffer_drop_word=HEX``, and the entry keeps its old word. Without the plusarg it behaves as before.
  The value that the bench uses, 80018001, never occurs in the case data.

An underflow cannot be caused from the lane pins, because the read side takes a word only after the
synchronized write pointer counts it. The underflow run therefore loses one write at one lane's buffer
through the model's hook, by sending the dropped value as a sample on that lane.

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - run
     - what it covers
     - specification
   * - underflow
     - A write lost on each of lanes 0 to 3 in turn, in mid-traffic with the other lanes running. After
       each, ``ERROR`` must read exactly bit 28 + N, ``LANE_STATUS`` read back to back must show the lane
       running, then down, then joining, then running again, and clearing the bit must leave ``ERROR`` at
       zero. Each stream must show exactly as many stretches of down samples as its lane went down, so a
       stream on another antenna going down fails the run. Then lane 0 loses another write and falls 40
       words behind, so that lanes 1 to 3 overflow, and ``ERROR`` must read exactly 1000000E. A core reset
       follows, and ``ERROR`` must read zero in the first cycle after it.
     - Lanes (overflow, underflow); Registers (``ERROR``); Where two requests meet (``ERROR`` clear and
       a new event)

The clear that meets a new underflow in one cycle cannot be placed from the ports, which do not show
the event's cycle. In the underflow run, lane 3 loses a write while it is joining, at a fixed phase to
the core clock, in several steps, and each step writes 1 to bit 31 one cycle later than the step
before, until the write returns the bit already set. Since a write returns the register as it was
before it, every step must see the event exactly once: in the value returned, or as the bit left set.
The steps at offsets 15, 16 and 17 return 0 and leave the bit set, and the step at 18 returns 1 and
clears it. On a copy of the patched RTL in which the clear wins over a same-cycle event, the run fails::

    BENCH FAIL underflow: underflow of lane 3 lost to a clear of bit 31

This rests on the event falling in the same cycle at every step, which the fixed phase gives but the
ports do not show. Only five steps fit between two markers, so the run fails if the boundary moves by
more than about two cycles.

``make eco-bench-fails`` runs the bench of 1.1 against the 1.0 RTL, and each of these must fail without
a pass line: underflow and corereset on the ``ID`` revision, and underflow, with its ``ID`` check set back
to revision 01, on the lost write, for which 1.0 sets bit 0 instead of bit 28::

    BENCH FAIL underflow: ERROR after a write lost at lane 0's buffer: register 014 reads 00000001,
    expected 10000000 under mask ffffffff

The laneerror checks of bits 3:0 and 31:28 cannot fail on 1.0, which also reports an overflow in bits
3:0 and reads zero in 31:28. On a copy of the patched RTL that also sets the underflow bits on an
overflow, laneerror fails with ``register 014 reads e000000e, expected 0000000e``.

The pass-line change was not seen to matter in a failing case: with the 1.0 bench, neither our simulator
nor Verilator 5.046 printed a pass line after a failure in the cases run (a deskew bound moved
4 ns early, a wrong ``ERROR`` expected at the end, a wrong ``ID`` expected). ``make deskew-fails`` and
``make eco-bench-fails`` check that each failing run has no pass line.

All sixteen runs of 1.1 pass on the patched RTL with the deskew probe (``make deskew`` on the patched
copy), and the sign-off command's bench check passes the twelve runs of the design's bench and the four
of the second bench (``--only design,bench`` on ``signoff/ulrx_eco.toml``).

The sign-off command simulates only the design's own bench on the netlists. ``make extra-netlist`` runs
the second bench's runs on the final netlist of each layout, in a four-state simulation with the
flops' delay from seeds 1, 2 and 3, with the cell models of the scan shift. Each run must end in the
pass line with no failure. In the release run of 1.1 (``runs/release_1_1.rst``), which had no delays
yet, laneerror, rejoin and integwrite passed on the 1.0 netlist, and those three and underflow on the
ECO's netlist, from every seed. With the delay, all four passed on the ECO's netlist from every seed.
Runs that the sign-off configuration starts from random register values (lateclock and latelock, see
Lane bring-up) start on the netlist from flop values drawn from each seed, in the simulator's two-state
start of the netlist's top module; the testbench and the cell models stay in four states. From unknown
values neither can pass on a netlist: a lane's write side, which no reset reaches while its clock is
stopped, stays unknown through the gates. In the release run of commit 2b12f05 both failed in both
blocks from every seed with ``BENCH FAIL lateclock: lanes not joining after a late start, LANE_STATUS
Xxx``, while every other run of the second bench passed. In the release run of 3.0 (commit fd3450a),
with the random start, both passed in both blocks from seeds 1, 2 and 3. Their logs are the same from
each seed: the lanes joined 594 core cycles after the core reset in lateclock, and 682 (ulrx) and 660
(ulrx10) in latelock. Whether the three starts differ in the lane write sides' state is not shown; on
the RTL, ``make power-up`` sees the join move from 572 to 682 cycles over its 16 starts. ``make extra-netlist-fails`` also gives the netlist bench lateclock
with no command for a random start, and it must stop before simulating.

``make extra-netlist-fails`` runs the underflow run on a copy of the final netlist in which
``tests/cases/extra_netlist_bad.py`` ties the D pins of the four ``u_regs.underflow_bits`` flops low, so
that the underflow bits of ``ERROR`` stay 0. The run must fail on the ``ERROR`` read after lane 0's lost
write, without a pass line. On the ECO's final netlist it does::

    BENCH FAIL underflow: ERROR after a write lost at lane 0's buffer: register 014 reads 00000000,
    expected 10000000 under mask ffffffff

Release 3.0: ulrx10
-------------------

ulrx10 is the RTL of ulrx at NSTREAM = 10: three derotator engines, three canceller lanes with lane 2
serving streams 8 and 9, and one tap bank a stream in the tap store. The bench runs it as it runs ulrx,
built with ``ULRX_STREAMS=10`` and ``ULRX10``, on cases that the generator writes at ten streams into
``tests/cases/ulrx10/``. Besides the interface as it stands for eight streams, these runs rest on what
ulrx10 adds to it: ``ID`` bits 15:8 read 10, ``CONTROL`` enables streams 9:0 and ``ERROR`` bits 25:16
report their ring overruns, a return-link header for a stream of 10 to 15 is discarded as for any
stream of NSTREAM or more, the shortest symbol for the worst return order is 10,940 cycles (design review
DR27), a taps packet takes effect at its stream's next tail as with two banks, and the first beat of a
corrected head ranks above the first beats of uncorrected heads (DR25).

Runs
~~~~

The design's own bench (``designs/ulrx10.json``) holds the first twelve runs, the second bench of
``signoff/ulrx10.toml`` the next fourteen. The last two are bad cases, run by hand, that must fail.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - run
     - what it covers
     - findings
     - result on this RTL
   * - workload
     - Ten streams on the four antennas (3, 3, 2 and 2), each with its own offset and frequency, offsets
       rising with the stream number so that each symbol's tails come back in stream order on one queue;
       1,024-sample symbols with H = 128, eight taps, new taps every third symbol, phase errors. Prints
       ``FIGURE out_msps``, which must reach 1,228.8.
     - DR27
     - pass, 1,229.03 Msps
   * - link
     - ulrx's link run at ten streams, with well-formed tail, taps and phase error headers for streams
       10, 11, 12 and 15, each discarded with its payload. ``FREQ`` and ``INTEG`` are written while
       stream 9, on the third engine, runs.
     - DR4
     - pass
   * - worstorder
     - All ten streams on antenna 2, 1,266-sample symbols (1,265 is odd, and ``L`` must be even),
       H = 128, eight taps. The tails of a symbol go once every stream has finished it, in rounds that
       start on the lane that ended the round before: 0 to 9, then 8, 9, 4 to 7, 0 to 3. No head may time
       out.
     - DR27
     - pass
   * - tapsbehind
     - Each tail is sent once its head is held and is followed at once by a taps packet for the same
       stream with another tap set, all eight taps enabled, so that the packet arrives while that head is
       corrected. Every head must equal the model's, which takes the taps as they stood when its tail was
       taken: the packet acts at the stream's next tail, and a head with some old and some new taps fails.
     - tap store
     - pass
   * - firstbeats
     - Release trials for DR25 (see below), 20 trials, every turnaround within 17 cycles.
     - DR25
     - pass, 12 trials with the three first beats in consecutive cycles
   * - clockstop
     - As on ulrx.
     - DR7, DR10
     - pass
   * - lanereset
     - As on ulrx: each lane reset alone and by loss of lock, an access in the first cycle after each
       lane reset.
     - DR8
     - pass
   * - corereset
     - As on ulrx: core reset alone, in mid-traffic and in mid-tail, an access in the first cycle after
       the second reset.
     - DR10, DR11
     - pass
   * - antennaloss
     - As on ulrx.
     - R4
     - pass
   * - rejoin
     - As on ulrx, every beat exact.
     - DR8
     - pass
   * - laneerror
     - As on ulrx: alignment error, then lanes 1 to 3 overflowing behind lane 0.
     - DR7
     - pass
   * - underflow
     - As on ulrx, with ``+buffer_drop_word=80018001``.
     - none
     - pass
   * - turnaround, headhold, ppm, backpressure, integwrite, skew
     - ulrx's runs at ten streams (second bench). integwrite writes each ``INTEG`` 5 or 9 cycles after
       its reference beat, as on ulrx, and at least one stream meets the loop's update.
     - as on ulrx
     - pass
   * - downflag
     - As on ulrx, with streams 2 to 5 on antenna 1, stream 5 reading far behind, and streams 2 and 3
       close behind at ``OFFSET`` 101 and 255.
     - DR30
     - pass
   * - realignpair
     - As on ulrx at ten streams.
     - DR31
     - pass, two realign beats a stream
   * - headrate
     - As on ulrx.
     - DR33
     - pass, 159 cycles a head
   * - dueheads
     - As on ulrx, streams 0 to 3 on canceller lane 0.
     - DR32
     - pass, 14 heads timed out
   * - earlytail
     - As on ulrx.
     - DR36
     - see ulrx
   * - lanedrop
     - As on ulrx. ``make ready-late BLOCK=ulrx10`` runs it with the late ready.
     - DR35
     - pass, also with the late ready
   * - lateclock
     - As on ulrx, with the clocks started 500, 10, 260 and 90 core cycles after the core reset.
     - DR34
     - pass, also from 16 random starts
   * - latelock
     - As on ulrx, with the clocks started 25, 3, 12 and 40 core cycles after the core reset and each lock
       raised 600, 60, 420 and 250 cycles after its clock.
     - DR34
     - pass, also from 16 random starts
   * - worstorder_short
     - Bad case: the worst order at 800 samples (6,918 cycles a symbol). A head must time out.
     - DR27
     - fails as it must: stream 3's head 4 leaves uncorrected
   * - tapsbehind_ahead
     - Bad case: tapsbehind's stimulus with the beats of a store in which the packet acts on the head
       being corrected.
     - tap store
     - fails as it must, at stream 0's head 1

Release trials
~~~~~~~~~~~~~~

DR25's fault needs three first beats at the output in one cycle, which no run of ulrx can bring about:
lane 0's corrected sample 0 and sample 0 of uncorrected heads on lanes 1 and 2, with the arbiter's pointer
at lane 1. Streams 4 and 8 read antennas 1 and 2 at the same offset and never get a tail, so their heads
time out at the same sample, when their heads two symbols later start. Each is alone on its ring and in
the first slot of its engine, so their first beats reach the output in one cycle, lane 1's first. We
tried other pairs first: with stream 9 in place of 8, lane 2's beat came a cycle early, and with two
streams on one ring the ring's turns put them one or two cycles apart. Stream 0 reads its head 40 samples
before theirs, so its head is held and its first body beat out when the trial starts, and its own
corrections are the last head beats before each trial, which leaves the pointer at lane 1.

The bench holds stream 0's tails and sends each at a cycle it works out: the cycle of the pair's release
one symbol earlier, plus 256 samples at the radio's rate measured in core cycles, minus the shortest
turnaround measured so far, plus an aim that steps through 0, +1, -1, +2 and -2 cycles from trial to
trial, because the lane words and the engines' slots move a release by up to two cycles. 20 trials run
from symbol 4 to 23 of 256-sample symbols with H = 64.

On the RTL before DR25's rank the trial of symbol 11 met DR25 exactly::

    BENCH FAIL firstbeats: ISI turnaround of stream 0 head 11 took 18 cycles

The tail ended at cycle 27,699, streams 4 and 8 left their first beats at 27,715 and 27,716, and stream
0's followed at 27,717. With the first beat of a corrected head at the top rank, as the RTL now has it,
all 20 trials pass with every turnaround at 16. In 12 of them the three first beats leave in three
consecutive cycles (``FIGURE first_beat_meetings 12``), and in six of those the two uncorrected beats
follow the corrected one, which is DR25's case. The run fails if no trial brings the three together, so a
change of timing cannot leave it passing without a meeting. Which trials meet depends on the radio's
phase, which the ports do not show.

Worst return order
~~~~~~~~~~~~~~~~~~

worstorder returns the tails in DR27's worst order at 1,266 samples, and no head times out. The bad case
worstorder_short, the same order at 800 samples, fails at symbol 4, so the run would see a head-hold
overflow. DR27's own case, 1,012 samples, overflows only after about 65 symbols (about 0.54 ms of
simulated time and more beats than the bench holds), so we did not run it. The workload returns its tails
in stream order at 1,024 samples and keeps up.

Scan clock
~~~~~~~~~~

Release 2.1's mutant check left ``scan_clk`` stuck at 0 at the core clock mux's B1 pin alive, because no
run selected the scan clock. Every run of both blocks but the workload now ends with a scan clock check:
the link is held, ``out_ready`` falls, the core is reset on ``core_clk``, then ``scan_mode`` rises with
``scan_en`` low and the reset is released on ``scan_clk``, while ``core_clk`` goes on running. The
register port must then write ``SYMBOL``, read it back and read ``ID``, each acknowledge on a rising
``scan_clk`` edge (within 0.1 ns, the flops' 20 ps delay in netlists included) and no sooner than 30 ns,
three ``scan_clk`` cycles, after its request. A core that takes ``core_clk`` edges answers within about
8 ns. The workload is left out, since its activity gives the power figure.

On copies of the RTL outside the repository, built by hand, the check fails as it must:

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - ulrx, 16 runs
     - ulrx10, 18 runs
   * - core clock mux's ``scan_clk`` input tied low in ``ulrx_top.svh``
     - 15 fail: ``reg_ack did not rise within 16 scan_clk cycles``
     - 12 fail the same way, and the five that then failed on DR25 and the body flag stop before the check
   * - root mux's select inverter output tied high (``ulrx_clock_mux``, every root)
     - 15 fail: ``reg_ack rose 7.600 ns after the request``, or 5 to 10 ns after a ``scan_clk`` edge
     - 12 fail the same way, and the same five stop before the check

The workload passes on both copies. The sign-off command's mutant check on ulrx now catches the
``scan_clk`` mutant (mutant 18, by headhold), so ``signoff/pending`` no longer lists it.

Results
~~~~~~~

Every run of ulrx10's two benches passes (``make deskew BLOCK=ulrx10``, the simulator, seed 1, 30 runs at
commit d8fbe9b),
with 1,229.03 Msps in the workload, turnarounds of 16 cycles and 12 meetings in firstbeats.

The check of the body down flag failed lanereset, antennaloss, laneerror and underflow before ulrx10
took a body beat's flag from either sample, for example::

    BENCH FAIL lanereset: stream 5 body beat 489 (symbol 1, sample 82): sample 83 from a vector with the
    lane down, tag 405 not flagged down

ulrx takes the flag from the first sample alone, as the interface specification states, and with
``+body_down_check`` its lanereset fails the same check.

With the DR25 rank and the body flag from either sample, and before the mends of DR30 to DR35, every run
of both benches passed, and coverage reached 99.34% of lines and 97.89% of branches (99.0% and 97.5% by
the design's own bench alone). Not reached there: a stream stopped while its lane corrects its head
(``ulrx_cancel_lane``, the abort and the refund of a cut beat), which only ulrx's backpressure reaches.
The twelve runs took 10.6 s of simulation in all, against the 40 s allowed.

.. list-table:: ulrx10's runs with both corrections, the sign-off command's bench check, four runs at a time
   :header-rows: 1

   * - run
     - simulated
     - run time
   * - workload
     - 71 us
     - 0.88 s
   * - link
     - 55 us
     - 0.51 s
   * - worstorder
     - 75 us
     - 1.17 s
   * - tapsbehind
     - 71 us
     - 1.04 s
   * - firstbeats
     - 56 us
     - 0.60 s
   * - clockstop
     - 71 us
     - 1.13 s
   * - lanereset
     - 88 us
     - 0.89 s
   * - corereset
     - 65 us
     - 1.00 s
   * - antennaloss
     - 64 us
     - 0.60 s
   * - rejoin
     - 80 us
     - 0.81 s
   * - laneerror
     - 72 us
     - 0.83 s
   * - underflow
     - 72 us
     - 1.16 s

``signoff run signoff/ulrx.toml --only design,bench,coverage -j 4``: the design check and all twelve
runs pass with ulrx's figures unchanged (983.23 Msps, turnaround 16, 75,566 cycles), in 7.4 s of
simulation, and coverage is 99.67% of lines and 98.07% of branches (99.5% and 97.9% by the design's own
bench). ``--only mutants`` catches 30 of 30 mutants from all logic (one proved equivalent, three set
aside) and 17 of 20 in control logic, in 382 s; the three control survivors are those of 2.0 (see
Mutants). Every run of both benches and both blocks gives the same result in the simulator as in
Verilator, seed 1, and ``make deskew``'s probe, built into the simulator's runs, gives ulrx's worst
releases as before (18.975 ns in corereset, 18.955 ns in lanereset).

The generator regenerates every case of ulrx byte-identical. In Verilator 5.046, popping the front of a
queue in an array of three queues (``link_queue[lane]``) emptied that queue, so the bench sizes its
arrays of queues as powers of two.

Gate simulation
~~~~~~~~~~~~~~~

The sign-off command's gatesim check runs each of the design bench's twelve runs on the synthesized and
on the final netlist, from three random starts and from all ones: 96 simulations in Verilator.

With the flops' 20 ps clock-to-output delay in the configuration's ``[sim]`` table, as ulrx's has it
(DR19), the check could not end. We measured it on ulrx10's synthesized netlist of commit 3a58836 with
the command's own build (``signoff run signoff/ulrx10.toml --only gatesim``, whose bench we then ran by
hand, one process per run, seed 1):

==============  =========  ============  ==========
run             simulated  CPU seconds   ns a second
==============  =========  ============  ==========
workload        71 us      4,270         16.6
link            55 us      3,255         16.9
worstorder      75 us      4,370         17.2
tapsbehind      71 us      4,137         17.2
firstbeats      56 us      3,348         16.7
clockstop       71 us      4,265         16.6
lanereset       88 us      5,343         16.5
corereset       65 us      3,908         16.6
antennaloss     64 us      3,784         16.9
rejoin          80 us      4,755         16.8
laneerror       72 us      4,245         17.0
underflow       72 us      4,219         17.1
all twelve      840 us     49,899        16.8
==============  =========  ============  ==========

Every run passed, but the check's eight such sets would take about 110 CPU hours. The cause is the
delay. The command writes it as a delayed continuous assignment at each flop's output, and Verilator
makes each of ulrx10's 20,859 such assignments a process of its own, woken on its input and tested in
every pass of every time step: in the command's build with the delay, 85,843 small functions of the
active region, against 2,859 without it. A profile of the workload on the synthesized netlist (20 s,
``perf``) put 54% of the time in the active region's processes and trigger tests and 29% in the
non-blocking region; counted probes on the
power check's run of the final netlist, which takes the same table, gave 74 time steps a second with
3.9 passes of the active region each. An earlier note here, that the power check's run had no delay,
was wrong: ``sim.delay_ps`` reaches every netlist run of the command.

We then built the command's synthesized-netlist bench again from its own files with the delay removed
(the same Verilator command line): link took 33 s for its 55 us and the workload 40 s for its 71 us,
both passing (1,229.03 Msps, turnaround 16), against about 55 and 70 minutes with the delay.

The race that DR19 guards against came from the kit's flop models, which Verilator orders by their data
within a time step (runs/netlist_race.rst). The command's gate simulation does not use them: it writes
each flop from Liberty as a register stored by non-blocking assignment, and each clock gate as a latch
and an AND, so every clock net, gated ones included, settles in the active region before any flop
stores, and no flop can take a value launched by its own edge. Both blocks' configurations therefore
leave the delay out of the command's gate simulation, with this reason written where the table stood.
On the 3.0 bench, ulrx's gatesim check with the delay ended without a verdict 50 to 70 minutes into the
workload. The own netlist runs (scan shift, the X check, ``make
extra-netlist`` and ``make design-netlist``) keep the delay in the simulator, which passes with it and
without it.

Without the delay, at commit ab9c9db's configuration on layout 8 (``signoff run signoff/ulrx10.toml
--only gatesim,power,ir -j 8``, patience 6), the check passed all 96 runs in 2,056 s: 3,948 CPU seconds
for the 48 runs on the synthesized netlist (851 ns a second) and 6,794 for the 48 on the final netlist
(495 ns a second), the longest 216 s (lanereset on the final netlist, from all ones). The power check's
workload run on the final netlist took 419 s, and power (106.6 mW at TT) and ir passed. Patience is 3
from these runs. ``make design-netlist`` stays among the own checks: it runs the same twelve runs in the
simulator with the flops' delay, on both netlists from seeds 1 to 3, and passed on layout 8 (72 runs in
2,348 s); its bad case holds the underflow bits of ``ERROR`` at 0 in a copy of the final netlist and
fails the underflow run on the ERROR read (22 s).

Not checked: a netlist run without the delay in which a flop behind a clock gate is seen to sample on
the same step as an ungated one was not constructed for the command's models; what shows that no race
changed the outcome is that every run passes from every start on both netlists, as it does with the
delay in the simulator.

Open items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- ulrx takes a body beat's down flag from the beat's first sample alone, as the interface specification
  states beside the tag table, so a beat whose second sample alone is down leaves unflagged. downflag and
  realignpair check that rule exactly on ulrx, and the other runs check the flag from either sample on
  ulrx10 alone.
- The bench drops at most two lane words in a row, as the interface specification allows; three dropped
  words leave four lane words between writes, past the watchdog's 32 core cycles.
- DR27's 1,012-sample overflow is shown only by the shorter bad case.
- On ulrx10, before the mends, the design's own bench missed two mutants from all logic, which the
  second bench catches, and two in control logic (93.3% and 90.0%, above the bars); all four are
  explained under Mutants.
- On the 3.0 RTL the sign-off command's mutant check catches 29 of 30 mutants from all logic and 18 of 20
  in control logic (90.0% and 90.0% by the design's own bench). The survivor in all logic inverts a term
  of a ring's down-stretch compare (``rtl/ulrx_sample_ring.sv`` line 237) and is not yet answered by a
  test. The check reads the deskew's realign list as written through constant slices; written as one
  variable part-select, its model took a shift by a negative amount that its simulator evaluates wrongly,
  and downflag failed there with no mutant on.

Lane bring-up, lane drops and due heads
---------------------------------------

Four runs of the second bench, in both blocks, check the lane handshake after power-up (lateclock and
latelock), a lane drop whose ready reaches the core after its write pointer (lanedrop), and a head that
is due uncorrected on a canceller lane kept busy by tails (dueheads). All four pass in both blocks
(``make deskew``, the simulator, seed 1). The sign-off command's coverage check runs the second bench and
fails when one of its runs fails.

Lane bring-up
~~~~~~~~~~~~~

The bench can hold each lane clock stopped, or each lock low, until a core cycle after the core reset
that the case gives for that lane. Lane resets are low from the start and rise before the core reset
ends, so in lateclock they come and go while the clocks are stopped and do not act. A fault of the lane
handshake shows only through the state in which a lane's write side powers up, which a four-state
simulator leaves unknown and the sign-off command's simulator sets to zero. The sign-off configurations
therefore start lateclock and latelock from random register values (``+verilator+rand+reset+2``),
lateclock with seed 15 and latelock with seed 4. ``make deskew`` passes these words to the simulator,
which ignores them and starts from unknown values. ``make power-up`` runs both from 16 random starts of
the block's flops (seeds 1 to 16 of the simulator's two-state start), and each run must end in the pass
line with no error line.

In ``make deskew`` every lane joins 616 core cycles after the core reset in lateclock, and 682 (ulrx) and
660 (ulrx10) in latelock, with ``ERROR`` at 0 until then. ``make power-up`` passes all 32 runs in each
block, with the lanes joined 572 to 682 core cycles after the core reset in ulrx and 572 to 660 in
ulrx10. ``make power-up-fails`` runs the same 32 runs on a copy of the RTL whose deskew leaves its
request as soon as the synchronized ready is low (``tests/cases/handshake_powerup_bad.patch``). On ulrx
16 of them fail on ``ERROR``, lateclock from 10 starts and latelock from 6, for example::

    BENCH FAIL lateclock: ERROR reads 00000001 before every lane has joined (lanes 3 to 0: clocks stopped 1110, locks 1111)

Both runs fail on the RTL before the mend (commit c6e4b8d), in both blocks, from starts 2, 9 and 12 of
the 16 (from most of the others that RTL's deskew read check stops the run first). From start 2 in ulrx::

    BENCH FAIL lateclock: ERROR reads 00000001 before every lane has joined (lanes 3 to 0: clocks stopped 1110, locks 1111)
    BENCH FAIL latelock: ERROR reads 00000001 before every lane has joined (lanes 3 to 0: clocks stopped 0000, locks 0000)

Lane drop with a late ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's write pointer and its ready cross into the core through synchronizers of their own, and the
constraints bound each path alone. The write side clears its pointer only once its ready is low, and the
core counts an overflow or a sequence error only while the synchronized ready is high (ULRX design plan,
section Resets). The RTL simulation brings both crossings into the core in the same cycle. ``make
ready-late`` patches a copy of the RTL with ``tests/cases/ready_late.patch``, which adds one core register
between the deskew's ready synchronizer and the level that its lane states read, and runs lanedrop on it,
so that a falling ready reaches the deskew a core cycle late. There no drop sets an ``ERROR`` bit in
either block. The eight drops reach the core at read counts 3, 7, 11, 15, 19, 23, 26 and 2, and
``ERROR`` reads 0 after each.

On the RTL before the mend (commit c6e4b8d), with the same register behind its ready synchronizer,
every drop sets its lane's overflow bit, in both blocks::

    BENCH FAIL lanedrop: 8 of 8 lane drops set ERROR bits: lane 1 lock at 3: 00000002; lane 3 reset at 7: 00000008; ...

Due heads on a busy lane
~~~~~~~~~~~~~~~~~~~~~~~~

dueheads passes in both blocks. Lane 0 releases stream 1's first head, due uncorrected, ahead of the
waiting tails of streams 0, 2 and 3, and no stream overruns its ring. 14 heads time out and leave
uncorrected, each tail taken for them is discarded, and ``ERROR`` reads 0000A000 at the end (tail
timeout and mismatch). On the RTL before the mend (commit c6e4b8d) stream 1's first head waits behind
the tails, in both blocks::

    BENCH FAIL dueheads: ERROR 0002a000: ring overrun of streams ...0010, 16095 cycles after stream 1 started, its first head out after 15173

Not covered
-----------

- The runs laneerror, rejoin, integwrite, downflag, realignpair, headrate, dueheads, earlytail, lanedrop,
  lateclock, latelock and, from 1.1, underflow are in the second bench, which the sign-off command does not
  hold to its bench check and does not count at a release. The release check at every marker reads a
  signal inside the block and runs only in ``make deskew``, outside the sign-off command.
- The ``INTEG`` collision rests on this RTL's timing. The delays of 5 and 9 cycles were chosen from a run
  of it, and three of the eight streams meet the update in its cycle. A change of pipeline depth can leave
  none, which fails the run instead of passing it, and the delays must then be chosen again.
- An underflow is provoked only through the buffer model's hook, since no input at the lane pins causes
  one, and the underflow run is in the second bench, which does not count at a release. On a netlist it
  runs only as ``make extra-netlist`` runs it: the final netlist, with the flops' delay alone, not the
  synthesized netlist.
  Overflow is provoked only by a lane that falls behind by sending fill words.
- The other runs with lane events still count the realign bit instead of checking it, and their data still
  repeat every 256 samples. They also leave the down flag free, which only downflag and realignpair check
  exactly.
- lateclock and latelock find a fault of the lane handshake only from random register values. The
  sign-off command starts each from one seed, and ``make power-up``, an own check outside the command,
  from 16.
- NSTREAM of 6, 7 and 9, and scan shift in the bench (the scan shift simulation of the netlists shifts
  every chain).

Make targets
------------

``make test`` is what continuous integration runs from an empty build folder: the reference model's
tests, the sign-off command's lock, design, bench, coverage and mutant checks, the four-state X check of
the RTL and its bad case, the gate assertions' bad cases, the lane drop run with a late ready, and the
flow through placement with the equivalence job and its bad case, the early sign-off, the floorplan check and its bad case, the scan shift simulation and its bad cases, and
the X check on the placed netlist.

``make signoff`` builds both blocks from their RTL to GDS side by side (``synth``, ``floorplan``,
``place``, ``cts``, ``route``, ``eco``, ``gds``; ``make layout-ulrx`` and ``make layout-ulrx10``), and
then, one block after the other, runs the sign-off command at its release bars into
``build/signoff/BLOCK`` with every own check on the routed layout beside it (``make signoff-block``).
Each part prints its start, and the target fails if any part failed.

==========================  =======================================================================
own check                   what it runs
==========================  =======================================================================
``measure``                 utilization, SLVT share, clock trees at SS, TT and FF, Gray buses
``scan-shift``              shift through every chain of the final netlist
``xcheck``                  four-state reset check of the RTL
``xcheck-netlist``          the same on the final netlist
``deskew``                  every bench run with the deskew probe
``ready-late``              lanedrop on a copy of the RTL whose ready reaches the deskew a cycle late
``power-up``                lateclock and latelock from 16 random starts of the block's flops each
``extra-netlist``           the second bench's runs on the final netlist, seeds 1 to 3
``design-netlist``          the design bench's runs on the synthesized and final netlists, seeds 1 to 3
``gate-assertions-fails``   the tail word's, the read check's and the tap copy's assertions on bad cases
``activity``                the workload's load and access shares on the RTL, and every gate's duty
``power-breakdown``         the sign-off command's power by group, unit and macro type
``hold-buffers``            hold buffers by endpoint and mode, at the tree stage and on the final layout
``views``, ``views-check``  the hand-off views at SS, TT and FF, and their read-back
==========================  =======================================================================

Each check except ``xcheck``, ``deskew``, ``activity``, ``power-breakdown`` and ``views`` has a bad case
of its own, named with ``-fails``, which must fail and is run beside it (``measure-fails``,
``scan-shift-fails``, ``xcheck-netlist-fails``, ``deskew-fails``, ``power-up-fails``, ``extra-netlist-fails``,
``design-netlist-fails``,
``activity-fails``, ``power-breakdown-fails``, ``hold-buffers-fails``, ``views-check-fails``).
``make ready-late`` is a bad case in itself: the copy of the RTL models an arrival order that the
simulation of the design never shows (see Lane drop with a late ready). ``make netlist-race`` is run by
hand (see Netlist delays). ``KEEP_LAYOUT=1`` takes the routed layout in ``build/`` as it stands, so that no stage
is made again.
