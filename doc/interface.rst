ULRX interface specification
============================

ULRX takes four antenna lanes from the SerDes PHY and delivers NSTREAM derotated user streams, with the
head of every symbol corrected for inter-symbol interference, to the equalizer. This note gives what is seen
at the ports and registers, fully enough to verify the block from it. The processing inside is given in the
plan (ULRX design plan, sections Signal processing and ISI canceller).

We build two blocks from the same RTL: ``ulrx`` with NSTREAM = 8 and ``ulrx10`` with NSTREAM = 10. They
have the same ports, clocks and behaviour. Where ``ulrx10`` differs, this note says so in place.

Samples are complex, 16-bit two's complement I and Q, packed as one 32-bit word with I in bits 15:0 and
Q in bits 31:16.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``lane_rclk0`` to ``lane_rclk3``
     - in
     - 1
     -
     - lane clock recovered by the PHY, 122.88 MHz plus or minus 200 ppm
   * - ``lane_data0`` to ``lane_data3``
     - in
     - 32
     - lane_rclkN
     - sample or control word
   * - ``lane_ctrl0`` to ``lane_ctrl3``
     - in
     - 4
     - lane_rclkN
     - control-character flags, one a byte
   * - ``lane_lock0`` to ``lane_lock3``
     - in
     - 1
     - async
     - PHY lock; low holds the lane in reset
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - async
     - lane reset, active low
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - core_clk
     - stream output handshake
   * - ``out_data``
     - out
     - 64
     - core_clk
     - two samples, the earlier in bits 31:0
   * - ``out_tag``
     - out
     - 12
     - core_clk
     - beat tag
   * - ``ret_valid``, ``ret_ready``
     - in, out
     - 1
     - core_clk
     - return-link handshake
   * - ``ret_data``
     - in
     - 64
     - core_clk
     - return-link beat
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - async, core_clk
     - four-phase register handshake
   * - ``reg_write``
     - in
     - 1
     - async
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - async
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - async, core_clk
     - register data
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 100 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan_clk
     - scan chains 0 to 3 on the lane clocks, 4 to 15 on the core clock

In functional mode each ``scan_out`` bit shows the last register of its chain, which may be a data
register without a reset, so its value is undefined and the top must not use it. ``scan_in`` is ignored.

A transfer on the valid/ready ports happens in a cycle of core_clk in which both are high. A valid, once
high, stays high with its data and tag unchanged until the transfer.

Lane input
----------

Each lane carries one antenna. A word with ``lane_ctrlN`` equal to 0000 is a sample. A word with
``lane_ctrlN`` equal to 1111 is a control word.

.. list-table::
   :header-rows: 1

   * - word
     - lane_ctrlN
     - lane_dataN
     - action
   * - sample
     - 0000
     - Q, I
     - written to the lane's elastic buffer
   * - multiframe marker
     - 1111
     - 7C7C7C7C (K28.3 in every byte)
     - written to the buffer as a marker
   * - fill
     - 1111
     - F7F7F7F7 (K23.7 in every byte)
     - dropped
   * - any other word
     - any
     - any
     - dropped

The PHY inserts fill words wherever its recovered clock runs faster than the radio's sample rate, so that
every lane carries 122.88 Msps of samples. The multiframe marker stands between two samples and starts a
multiframe on every lane at the same radio sample. The block does not depend on the multiframe length,
except that the realign flags, and the down flags of a stream reading far behind, are exact only with
markers 64 or more samples apart (Stream output).
The lane-to-lane skew at the pins is at most 12 words. A running lane must not drop more than two words
in a row (fill or other). The watchdog takes a lane down after 32 core cycles, 3.7 lane words, without a
write, and three dropped words leave four lane words between two writes. Releases up to 2.1 allowed three
here, which the watchdog never met.

Lane states
~~~~~~~~~~~

The core keeps a state for each lane, readable in ``LANE_STATUS``.

- down: after a core reset, a lane reset, a loss of lock, a buffer overflow or underflow, an alignment error
  or the watchdog. A down lane contributes zero samples to its antenna.
- joining: the lane's write side has reported ready after its reset. The lane drops buffer words up to the
  next marker and holds that marker at its head.
- running: the lane has been released with the others and delivers its samples.

All lanes release together. While no lane is joining, the running lanes pass their markers without a stop.
While a lane is joining, the running lanes stop with their next marker at their heads for at most 128 core
cycles, and are released together with every joining lane that holds a marker by then. The others try
again at the next marker. With no lane running, the first joining lane to hold a marker starts the same
128-cycle wait, so that lanes within the allowed skew are released together after a core reset. A joining
lane that holds a marker with 20 or more words behind it drops that marker and waits for the next, since the
running lanes have passed it. Once one release has happened since the core reset, a release that finds no
lane running produces a zero vector, flagged down, every 9 core cycles, so that the streams keep their
timing while every antenna is lost.

A running lane is taken down when its buffer overflows or underflows, when it shows a marker while another
running lane shows a sample (alignment error), or when its write side has written nothing for 32 core
cycles (watchdog). Each sets a sticky bit in ``ERROR``. A lane reset or a loss of lock takes the lane down
without an ``ERROR`` bit while the lane clock runs. With the lane clock stopped, neither reaches the core,
so the watchdog takes a running lane down and sets its bit, and a joining lane stays joining until its
clock runs again. A down lane rejoins as described in the plan (ULRX design plan, section Resets)
once its write side reports ready again.

Every buffer word carries its write sequence number, the count of words written since the write side's
reset (9 bits). The core expects the number of words that it has taken from the lane, and compares the
head word's number with it while the lane is joining or running.

- Overflow: the write side has run more than 32 words ahead of the read side. It is detected when the fill
  seen through the synchronized write pointer exceeds 32 words, or when the head word's sequence number is
  ahead of the expected one (the difference modulo 512 is 1 to 255), because a later word has overwritten
  it. Whichever is seen first takes the lane down.
- Underflow: the head word's sequence number is behind the expected one (the difference modulo 512 is 256
  or more), so the read side has reached a buffer entry that the write side had not yet stored. The read
  side takes a word only after the synchronized write pointer has counted it, so no sequence of words at
  the lane pins can cause an underflow. It points to a fault on the write side, such as a write lost at
  the buffer.

An overflow or underflow takes the lane down at the end of the cycle in which it is detected, and sets
its ``ERROR`` bit one cycle later. The lane then behaves as for its other errors. The head word is not
released. From the next release on, the lane contributes zero samples flagged down, so every stream on
its antenna receives zero samples, and the running lanes go on without a stop. The lane requests a reset
of its write side and rejoins at a later marker once its write side reports ready.

The deskew latency, from the last lane's marker word at its pins to the release of the lanes, is at most
2 lane cycles plus 7 core cycles.

Sample index
~~~~~~~~~~~~

Released vectors are numbered from 0 at the first release after a core reset, one index a vector. Zero
vectors, released while no lane runs, take indexes too. A stop for alignment loses no index. The deskew
releases at most one vector every 3 core cycles. The sample index of antenna ``a`` at index ``n`` is the sample that lane ``a``
delivered there, or zero if lane ``a`` was not running.

Streams
-------

A stream is enabled by its bit in ``CONTROL``. At that moment it latches its antenna from ``STREAM_CFG``.
If no vector has been released since the core reset, the stream's first sample is index ``OFFSET``.
Otherwise it is index ``256 * (floor(n / 256) + 1) + OFFSET``, where ``n`` is the index of the next vector
to be released. Every later sample is the next index, except at a symbol start, where the index moves by
the difference between the new and the old ``OFFSET``. ``OFFSET`` ranges from 0 to 255.

Each stream counts symbols from 0 at its start, each of length ``L`` samples, of which the first ``H`` are
the head and the rest the body (``SYMBOL`` register). ``L`` and ``H`` are taken by each stream at each
symbol start. The valid settings are ``H`` even from 2 to 128, and ``L`` even with ``H + 32 <= L <= 4094``.
At these settings a canceller lane can release eight heads of its streams within one symbol, so due heads
never hold its tails off for good (Return link). Shorter symbols are not supported, since their heads
arrive faster than a lane releases them.

Every sample is derotated by the stream's NCO, whose frequency follows the proportional-integral loop
driven by the phase errors on the return link (ULRX design plan, section Signal processing).

Body samples leave on ``out_data`` as soon as they are derotated. A head waits in the head hold until the
equalizer returns the previous symbol's tail, is corrected and then leaves. So the beats of a head come
after some or all of the body beats of the same symbol. The beats of one stream's heads are in order, and
so are those of its bodies.

The ring keeps the last 448 samples of each antenna readable. A stream that falls further behind than that
sets its bit in ``ERROR`` (ring overrun), and the samples that it then reads are undefined.

Clearing a stream's enable bit stops it at once. Its samples in flight are dropped, and so are a head held
or being corrected for it, with any half-formed beat, and a phase error held for it. A tail, taps or phase
error that arrives for it is taken and discarded. Beats already queued at the output still leave. A stream
started again within 32 cycles of its stop takes its antenna and start index when the bit is set, but
counts as stopped until the 32 cycles have passed. Taps and phase errors for it are discarded in those
cycles, and so is a tail, without an ``ERROR`` bit.

Stream output
-------------

Each beat carries two consecutive samples of one stream, or one sample alone.

.. list-table::
   :header-rows: 1

   * - out_tag bits
     - field
     - meaning
   * - 3:0
     - stream
     - 0 to NSTREAM - 1 (0 to 7 in ``ulrx``, 0 to 9 in ``ulrx10``)
   * - 4
     - head
     - a beat of a head
   * - 5
     - single
     - one sample, in bits 31:0; bits 63:32 are zero
   * - 6
     - first
     - the first beat of its head or of its body
   * - 7
     - down
     - a sample of the beat came from a vector in which the stream's antenna lane was down; a head beat is
       flagged when its first sample lies between the first and last down sample of its head; where its
       first sample runs between two down stretches of its head, the flag is free
   * - 8
     - uncorrected
     - every beat of a head released without a tail
   * - 9
     - realign
     - a sample of the beat is the first at or after a vector that followed a stop or took in joining lanes;
       such a vector released before the stream starts is not flagged. Exact with markers 64 or more
       samples apart; with closer markers a head beat can miss the flag of a third such vector in its head
   * - 11:10
     - symbol
     - symbol number, bits 1:0

``ulrx`` sets a body beat's down flag from its first sample alone, so a beat whose second sample is the
first of a down stretch leaves unflagged, with that sample zero. The beats after it are flagged.
``ulrx10`` flags the beat as the table states.

The down and realign flags follow each sample's own vector, however far behind its stream reads. The
block keeps the latest eight realign vectors, and the latest eight down stretches of each lane, so with
markers 64 or more samples apart they cover every vector that a stream can still read before a ring
overrun. With markers closer than that, a ninth realign vector or stretch within 448 samples takes the
place of the oldest, and flags of realign vectors or stretches beyond the latest eight can be lost. A
head keeps the positions of two realign vectors, all that a head of up to 128 samples can hold with
markers 64 or more samples apart; with closer markers the head beat at a third vector in one head can
leave unflagged, while the stream's body beats are flagged as the table states.

A head of ``H`` samples leaves as sample 0 alone, then pairs (1, 2) to (H - 3, H - 2), then sample H - 1
alone. A body leaves as pairs (H, H + 1) to (L - 2, L - 1). The output takes a lane's first head beat
(sample 0) before any other beat, then other head beats, then body beats, and takes streams in turn within
each class. No beat leaves while its stream's data is not yet complete.

In ``ulrx10`` three canceller lanes can offer a first head beat in the same cycle. There the first beat of
a corrected head goes before the first beats of uncorrected heads, which in turn go before every other
beat, so that two uncorrected heads released on the other lanes cannot delay a corrected head past the
turnaround bound below.

The output carries NSTREAM streams of 122.88 Msps: 983.04 Msps in ``ulrx`` and 1,228.8 Msps in ``ulrx10``,
about 0.46 and 0.58 beats a core cycle.

ISI turnaround is at most 17 core cycles, from the cycle in which the last beat of a tail is accepted to the
cycle in which the first beat of the corrected head is valid on ``out_data``, when head sample 0 is already
held and ``out_ready`` is high. This holds with 8 taps at the largest delays.

Return link
-----------

The equalizer sends packets of one header beat followed by payload beats.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - meaning
   * - 63:62
     - kind
     - 01 tail, 10 taps, 11 phase error, 00 reserved
   * - 59:56
     - stream
     - 0 to NSTREAM - 1
   * - 55:48
     - symbol
     - tail: the symbol that it ends; phase error: the symbol at whose start it is applied; taps: ignored
   * - 47:40
     - length
     - payload beats: 64 for a tail, 8 for taps, 0 for a phase error
   * - 15:0
     - error
     - phase error, signed, in units of 2^-16 turn
   * - others
     -
     - ignored

A header with kind 00, a stream of NSTREAM or more (8 to 15 in ``ulrx``, 10 to 15 in ``ulrx10``), or a
length that is not its kind's is discarded with its payload of ``length`` beats, and sets the link-format
bit in ``ERROR``.

Tail payload beat ``b`` (0 to 63) carries tail samples ``2b`` in bits 31:0 and ``2b + 1`` in bits 63:32. The
tail is the last 128 samples of the re-modulated previous symbol, in time order.

Taps payload beat ``t`` (0 to 7) is tap ``t``: coefficient I in bits 17:0 and Q in bits 35:18 (signed, 1.0 is
65536), delay in samples in bits 42:36 (1 to 127), enable in bit 43. Taps are written to the stream's spare
bank, which becomes the active bank after the last beat. The active bank is copied into the canceller lane
when the stream's next tail is taken, so a taps packet that arrives while a head is being corrected takes
effect at the stream's next tail.

The tap store of ``ulrx10`` holds one bank a stream, since two banks of ten streams do not fit. A taps
packet is written in place, and the canceller lane's own tap registers, loaded by the copy when the tail is
taken, keep the taps of the head being corrected. The outcome is that of two banks: a taps packet takes
effect at the stream's next tail, and no head is corrected with taps of which some are old and some new.
The copy runs while the tail's payload arrives, and the link carries one packet at a time, so a taps packet
for the same stream directly ahead of the tail is written before the copy starts, and one directly behind
it after the copy ends.

After a core reset a stream has no taps until its first taps packet, and its tails correct nothing; such a
head is not flagged uncorrected. The equalizer sends a stream's taps before its first tail.

A phase error is held for its stream and applied at the start of its symbol. One that arrives when that
symbol has already started, by up to 127 symbols, is applied at the next symbol start and sets the late bit
in ``ERROR``. A second phase error for a stream replaces one still held.

Streams 0 to 3 share canceller lane 0 and streams 4 to 7 lane 1. ``ulrx10`` has a third lane, lane 2,
for streams 8 and 9. A lane corrects one head at a time.

- ``ret_ready`` is low for one cycle after every header beat.
- After a tail header it stays low until the tail's lane is idle with no head due uncorrected (below),
  and the tail's payload is then taken without a stop. The equalizer should alternate tails between the
  two lanes of ``ulrx``, and rotate them over the three lanes of ``ulrx10``.
- A tail matches when its symbol is one less than that of the head that its stream waits for: the oldest
  held head, or the next to start if none is held. A matching tail that comes before its head has started
  is taken, and the lane waits for the samples. A tail that does not match, or whose head will leave
  uncorrected, is taken and discarded, and sets the tail-mismatch bit in ``ERROR``. The equalizer may send
  the tail of symbol k at any time after head k has left the block.
- A tail for a stopped stream waits for its lane and is then discarded without an ``ERROR`` bit. Taps and
  phase errors for a stopped stream are discarded.
- The equalizer must keep taking ``out_data`` while ``ret_ready`` is low.
- ``ret_ready`` is low during a core reset and rises on the 18th ``core_clk`` edge, counting from the first
  edge that samples ``core_rst_n`` high. The sender must abandon a packet that a core reset cut, and restart
  with a header.

The first head after a stream starts has no tail and is released uncorrected. A head whose tail no lane
has taken when the stream needs its bank for the head after next is released uncorrected too, and sets
the tail-timeout bit in ``ERROR``. A tail whose header waits for its lane has not been taken. Its tail, if it comes later, is a mismatch. Either head is due once its last
sample is written, and goes ahead of any tail that waits for its lane. The lane releases it as soon as it is
idle, or while it waits with a taken tail for the first sample of that tail's head. In the second case the
lane keeps the tail and its taps and corrects the tail's head after the release. A due head therefore waits
for at most one correction and the lane's other due heads, about 1,900 core cycles with H = 128 and
``out_ready`` high (220 samples), and its stream's ring does not overrun.

A lane releases a due head of ``H`` samples in at most 1.25 x ``H`` + 11 core cycles with ``out_ready``
high. A stream has at most one head due at a time, and while it reads at the sample rate its next
becomes due no sooner than one symbol later. Once the lane has finished its correction, a tail that
waits for it therefore waits behind at most eight releases, at most 10 x ``H`` + 88 core cycles (108 with
H = 2, 1,368 with H = 128), since eight releases take no longer than the shortest valid symbol. With the
correction that the lane may be busy with (``H`` x T + 70 cycles, below) and 10 cycles for the header and
the due flag's register, ``ret_ready`` stays low after a tail header for at most 18 x ``H`` + 168 cycles
with eight taps (204 with H = 2, 2,472 with H = 128); where the lane holds a tail taken before its head was
written, add the time until that head's last sample is written.

A tail held off by ``ret_ready`` also holds every packet behind it, so the order of the tails sets the
shortest symbol at which no head times out. In the worst order every tail waits for the correction before
it, and a symbol needs NSTREAM x (H x T + 70) core cycles of canceller time, with T the enabled taps of a
stream, and T = 1.25 for a stream with fewer than two, whose head leaves at 0.8 samples a cycle. With
H = 128 and T = 8 that is 8,752 cycles in ``ulrx``, or 1,012.2 samples, and 10,940 cycles in ``ulrx10``,
or 1,265.2 samples. Since ``L`` is even, the shortest setting for that order is 1,014 in ``ulrx`` and
1,266 in ``ulrx10``, where it is above the reset length of 1,024. Tails rotated over the lanes, as asked
above, overlap the lanes' corrections, and in stream order they keep up at 1,024 samples in both blocks.

Register port
-------------

A four-phase handshake. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises
``reg_req``, and holds all of them until ``reg_ack`` rises. The block synchronizes ``reg_req`` in two stages, samples
address, data and the write bit two cycles after it first sees the synchronized request, and raises
``reg_ack`` with ``reg_rdata`` valid one cycle later. A write also returns the register's value from before
the write. The host lowers ``reg_req``, and the
block then lowers ``reg_ack``. ``reg_rdata`` holds until the next access or a core reset.

During a core reset ``reg_ack`` falls only once the synchronized request is low and never rises. After the
reset a request that is high while ``reg_ack`` is low is carried out as a normal access. So an access
completed before a reset is not repeated, and one raised during a reset is made once the reset ends.

Registers
~~~~~~~~~

Unlisted addresses read zero and ignore writes, and so do the bits outside the listed fields of each
register. Every register resets to zero unless stated. The stream registers of stream ``s`` stand at
100 + 20s to 11F + 20s for ``s`` from 0 to NSTREAM - 1, up to 1FF in ``ulrx`` and 23F in ``ulrx10``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 000
     - ``ID``
     - RO
     - 31:16 5552, 15:8 NSTREAM (8 in ``ulrx``, 10 in ``ulrx10``), 7:0 revision, 02
   * - 004
     - ``CONTROL``
     - RW
     - stream enable, bit s for stream s: 7:0 in ``ulrx``, 9:0 in ``ulrx10``
   * - 008
     - ``SYMBOL``
     - RW
     - 11:0 ``L``, 23:16 ``H``; resets to L = 1024, H = 128
   * - 00C
     - ``LOOP``
     - RW
     - 4:0 proportional shift ``KP``, 12:8 integral shift ``KI``; resets to KP = 4, KI = 10
   * - 010
     - ``LANE_STATUS``
     - RO
     - 3:0 running, 7:4 joining, 8 released since the core reset; at most one cycle behind the lanes'
       states
   * - 014
     - ``ERROR``
     - RW1C
     - see below
   * - 100 + 20s
     - ``STREAM_CFG``
     - RW
     - 1:0 antenna, 15:8 ``OFFSET``
   * - 104 + 20s
     - ``FREQ``
     - RW
     - NCO frequency, signed, in units of 2^-32 turn a sample
   * - 108 + 20s
     - ``INTEG``
     - RW
     - loop integrator, signed, in units of 2^-32 turn a sample; stepped by a due phase error as sample 0
       of a symbol is derotated, kept while the stream is stopped, and a restart continues from it
   * - 10C + 20s
     - ``PHASE``
     - RO
     - NCO phase, in units of 2^-32 turn
   * - 110 + 20s
     - ``STREAM_STATUS``
     - RO
     - 7:0 symbol number of the next head to correct, 9:8 heads held

.. list-table:: ERROR bits, each set by hardware and cleared by writing 1
   :header-rows: 1

   * - bits
     - event
   * - 3:0
     - lane N buffer overflow
   * - 7:4
     - lane N watchdog
   * - 11:8
     - lane N alignment error
   * - 12
     - return-link format error
   * - 13
     - tail mismatch
   * - 14
     - late phase error
   * - 15
     - tail timeout
   * - 16 + s
     - ring overrun, stream s: 23:16 in ``ulrx``, 25:16 in ``ulrx10``
   * - 31:28
     - lane N buffer underflow

Where two requests meet
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``INTEG`` write and the loop's update of the same stream in one cycle
     - the write wins; that loop update is lost
   * - ``FREQ`` write while the stream runs
     - takes effect from the next sample derotated
   * - ``ERROR`` clear and a new event on the same bit in one cycle
     - the bit stays set
   * - ``STREAM_CFG`` antenna write while the stream runs
     - taken at the stream's next start only
   * - ``OFFSET`` or ``SYMBOL`` write while a stream runs
     - taken at the stream's next symbol start
   * - taps packet during a head of the same stream
     - the head keeps the taps that it started with
   * - taps packet directly ahead of or behind a tail of the same stream
     - the packet is written before or after the copy of the stream's taps, never during it; a packet ahead
       takes effect at that tail, one behind at the next
   * - tail for a lane that is correcting a head
     - held off by ``ret_ready`` until the lane is idle; nothing is lost
   * - tail for a lane and a head of that lane due uncorrected
     - the head is released first, and ``ret_ready`` stays low until the release has ended; a tail that
       the lane takes in the cycle in which the head falls due goes first
   * - head due uncorrected while its lane waits with a taken tail for that tail's head
     - the head is released at once; the tail's head is then corrected with the tail and taps already taken
   * - ring write and stream reads of one ring
     - the write goes first, then the streams in turn; a read waits at most NSTREAM cycles
   * - head-hold write and canceller read
     - the write goes first; the canceller reads in a free cycle
   * - register access and core reset
     - as under Register port
   * - phase error for a symbol already started
     - applied at the next symbol start, late bit set

Resets
------

Each clock domain has its own reset, released on its own clock, and acts only while that clock runs.

- ``core_rst_n``: every core register and every register bit is reset. All lanes go down and rejoin, and
  every stream is disabled. ``ret_ready`` and the register port behave as stated above.
- ``lane_rst_nN`` low or ``lane_lockN`` low: lane N alone goes down. The other lanes and every stream run on,
  and streams on antenna N get zero samples, flagged down, until lane N rejoins at a marker.
- A running lane whose clock stops is caught by the watchdog. A joining lane whose clock stops stays
  joining, and the running lanes then stop at each marker for up to 128 cycles, until its clock runs again
  or it is reset with its clock running.

No port accepts a transfer while the logic behind it is in reset: ``ret_ready`` and ``out_valid`` are low
during a core reset, and a lane's words are dropped while it is in reset.
