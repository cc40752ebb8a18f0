ULRX design plan
================

ULRX is the uplink front end of an air-to-ground base-station baseband. It takes four antenna lanes from
the SerDes PHY, aligns them, keeps each antenna in a sample ring, and turns the rings into NSTREAM user
streams. Each stream is read at its own timing offset, derotated by its own NCO and frequency loop, and has
the head of every symbol cleaned of inter-symbol interference before it goes to the equalizer. The block is
flat, in ASAP7, at 1.0625 GHz, with about 63,600 cells at NSTREAM = 8 and 19 SRAM macros. The baseband carries three, one
a sector. What the ports and registers show is given in the ULRX interface specification.

NSTREAM is 8. It may range from 6 to 10; the derotator engines (one per four streams), the head-hold macros
(one a stream) and the canceller lanes (one per four streams, each with its tail macro) follow it.

Units
-----

Data moves west to east, and so does the floorplan.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - clock
     - memory
   * - lane ingress: input register, word filter, buffer write, Gray write pointer
     - ``ulrx_lane_ingress``
     - 4
     - lane_rclkN
     - ``fakeregfile_32x46`` each
   * - deskew: buffer read sides, lane states, watchdog, release
     - ``ulrx_deskew``
     - 1
     - core
     -
   * - sample ring, two samples a word, one port
     - ``ulrx_sample_ring``
     - 4
     - core
     - ``fakeram_256x64`` each
   * - stream reader: read index, symbol counter, flow control
     - ``ulrx_stream_reader``
     - 8
     - core
     -
   * - derotator engine: four NCOs and PI loops, one sine and cosine generator, one complex multiplier
     - ``ulrx_derotator``
     - 2
     - core
     -
   * - head hold, double-buffered
     - ``ulrx_head_hold``
     - 8
     - core
     - ``fakeram7_256x32`` each
   * - ISI canceller: tail stores, tap store, one complex MAC lane a four streams
     - ``ulrx_canceller``
     - 1
     - core
     - ``fakeram_256x128`` a lane, one ``fakeregfile_128x64``
   * - return-link receiver
     - ``ulrx_return_rx``
     - 1
     - core
     -
   * - output arbiter and port register
     - ``ulrx_output``
     - 1
     - core
     -
   * - register port
     - ``ulrx_regs``
     - 1
     - core
     -
   * - wrappers
     - ``ulrx_sram_*``, ``ulrx_clock_gate``, ``ulrx_clock_mux``, ``ulrx_sync``
     -
     -
     -

Instance names
~~~~~~~~~~~~~~

The layout scripts find units by name, so the top uses these generate blocks and instances:
``g_lane[N].u_ingress``, ``u_deskew``, ``g_ring[N].u_ring``, ``g_stream[S].u_reader``,
``g_stream[S].u_head_hold``, ``g_engine[E].u_engine``, ``u_canceller`` (with ``g_lane[K].u_tail_store``
and ``u_tap_store`` inside), ``u_return_rx``, ``u_output``, ``u_regs``. Each SRAM wrapper names its macro
``u_macro``. The clock muxes are ``u_core_clock_mux``, ``g_lane[N].u_clock_mux``; the core reset
synchronizer is ``u_core_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - count
     - use
     - word
   * - ``ulrx_sram_elastic``
     - ``fakeregfile_32x46``
     - 4
     - elastic buffer, written on the lane clock, read on the core clock
     - 31:0 word, 35:32 flags, 36 marker, 45:37 words written since the lane's reset, modulo 512
   * - ``ulrx_sram_ring``
     - ``fakeram_256x64``
     - 4
     - sample ring, 512 samples
     - sample 2k in 31:0, 2k + 1 in 63:32
   * - ``ulrx_sram_head``
     - ``fakeram7_256x32``
     - 8
     - head hold, two banks of 128 samples
     - one sample, address {bank, position}
   * - ``ulrx_sram_tail``
     - ``fakeram_256x128``
     - 2
     - tail store of one canceller lane
     - four samples, address {symbol bit 0, stream bits 1:0, word}
   * - ``ulrx_sram_taps``
     - ``fakeregfile_128x64``
     - 1
     - tap store, two banks a stream (one above 8 streams)
     - one tap, address {bank, stream, tap}, or {stream, tap} above 8 streams

The single-port rings and head holds give their write the cycle, and readers wait. Every SRAM output is
registered before use, and every SRAM input comes from a register. The last tail word (samples 124 to
127) is never written to the tail macro; it stays in the lane's write register, which the MAC reads. The write sequence number in the elastic
buffer lets the deskew see a head word from a later lap, which a write running ahead has put there (an
overflow), or from an earlier lap, which the write side failed to store (an underflow, release 1.1).

Down and realign flags
~~~~~~~~~~~~~~~~~~~~~~

Each sample is flagged by the state of its own vector, however far behind the newest vector its stream
reads. The ring word has no spare bit and a bit a vector would take 512 flops a ring, so each ring keeps
its lane's down time as stretches, from the first down vector to the first running one, by index modulo
1,024. A closed stretch is dropped 512 vectors after its end, and a stretch that began 512 or more vectors
ago counts as begun before every vector that the ring holds, so no compare spans more than the ring and
the 10-bit index never aliases. A read tests both samples of its word against every stretch, from the word address and bit 8 of
the word index that the reader sends with it, and the two bits reach the reader with the data. The head
hold's down span and the output's body flag are formed from these per-sample bits.

The deskew keeps a list of the latest eight realign vectors (index modulo 1,024) and a count of them.
Each reader keeps its own count of the realign vectors that it has taken or dropped, so the list entries
between the two counts lie ahead of it, and it flags the first sample that it issues at or after the
oldest. A sample that jumps past several at a symbol start (a raised ``OFFSET``) is flagged once and
takes them all.

Both stores rest on one rule. A stream reads at most 448 samples behind the newest vector before a ring
overrun. Realign vectors, and the ends of down stretches, come only at markers. With markers 64 or more
samples apart, at most 448 / 64 + 1 = 8 realign vectors lie ahead of a stream, and at most eight
stretches touch the vectors that it may still read. A ninth realign vector or stretch takes the place of
the oldest, and with more than eight pending the flags beyond the latest eight can be lost. The same rule
sizes the head hold: a head of at most 128 samples holds at most two realign vectors, so each bank keeps
the positions of its first two realign samples, and a third replaces the second. The interface therefore
states the 64-sample limit for every realign flag.

Signal processing
-----------------

This arithmetic is bit-exact, and the reference model follows it.

NCO and loop
~~~~~~~~~~~~

Each stream has a 32-bit phase ``P`` (zero at the stream's start), the integrator ``I`` (register
``INTEG``) and the frequency ``F`` (register ``FREQ``). For each sample, in order:

1. At sample 0 of a symbol, if a held phase error ``e`` is due (interface specification, Return link),
   ``d = e * 65536`` as a 32-bit value, then ``I = I + (d >>> KI)`` and ``P = P + (d >>> KP)``.
   Shifts are arithmetic, sums wrap at 32 bits.
2. ``(c, s) = sincos(P[31:16])``.
3. ``yI = sat16((xI * c + xQ * s + 16384) >>> 15)`` and ``yQ = sat16((xQ * c - xI * s + 16384) >>> 15)``.
4. ``P = P + F + I``, wrapping.

A phase error for symbol ``S`` is due at the start of symbol ``m`` when ``(m - S) mod 256`` is below 128; it
is late when ``m`` is not ``S``.

Sine and cosine
~~~~~~~~~~~~~~~

``sincos`` is a 16-step CORDIC on a quarter turn. For an angle ``a`` of 16 bits, ``q = a[15:14]`` and
``z = a[13:0] * 16`` (units of 2^-20 turn). Start with ``x = 19898``, ``y = 0``. For ``i`` from 0 to 15,
if ``z >= 0`` then ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``, else
``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``, where ``A[i] = round(atan(2^-i) / 2pi * 2^20)``:
131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.
Then ``(c, s)`` is ``(x, y)``, ``(-y, x)``, ``(-x, -y)`` or ``(y, -x)`` for ``q`` of 0 to 3, each saturated to
plus or minus 32767. ``x`` and ``y`` fit 18 bits and ``z`` 20 bits. The error is within 11 LSB.

Canceller
~~~~~~~~~

For head sample ``n`` of symbol ``m``, with the tail ``t[0..127]`` of symbol ``m - 1`` and the lane's tap
registers ``(c_k, d_k, en_k)`` for ``k`` from 0 to 7:

- ``acc`` is the complex sum, over taps with ``en_k`` set and ``d_k > n``, of ``c_k * t[128 + n - d_k]``.
- ``out = sat16(h[n] - ((acc + 32768) >>> 16))`` for I and Q.

Products are 34 bits and ``acc`` is 40 bits. The lane spends one cycle on each enabled tap, in tap order,
whether or not ``d_k > n``, so a sample takes ``T`` cycles, ``T`` being the number of enabled taps (one cycle
when none is). An uncorrected head passes ``h[n]`` unchanged, one sample a cycle.

``sat16`` clamps to -32768 and 32767.

Rates
-----

The core clock period is 941 ps. A lane at 122.88 MHz plus 200 ppm gives a word every 8.65 core cycles at
the fastest. The output carries NSTREAM times 122.88 Msps, two samples a beat: 0.46 beats a cycle at 8
streams.

- Each ring takes one write every 17.3 cycles. Its stream reads queue behind the write and take turns, so a
  read waits at most NSTREAM cycles. Each reader keeps one word ahead.
- A derotator engine gives each of its four streams a fixed slot every fourth cycle, 0.46 samples a cycle in
  all against a capacity of one.
- The deskew releases at most one vector every 3 core cycles.
- Each stream's body queue at the output holds 2 beats, and each canceller lane's head queue 4 beats. A head
  beat's credit returns about 10 cycles after its first sample is issued, so a lane's heads leave at up to
  0.8 samples a cycle, about 160 cycles for a head of 128 samples. The lane reads the head hold between
  its stream's own writes, which go first, so while that stream's reader catches up at one write every
  fourth cycle the lane reads at 0.75 samples a cycle, 171 cycles for a head of 128.
- A canceller lane makes one corrected sample every ``T`` cycles, so the head queue sets the pace only for an
  uncorrected head and at ``T = 1``.

Deskew latency
~~~~~~~~~~~~~~

From the last lane's marker word at its pins to the release, at most 2 lane cycles and 7 core cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - lane input register
     - 1 lane
   * - buffer write and Gray pointer
     - 1 lane
   * - pointer synchronizer and phase
     - up to 3 core
   * - head read, two cycles
     - 2 core
   * - release register
     - 1 core
   * - total
     - 2 lane, 6 core

ISI turnaround
~~~~~~~~~~~~~~

From the cycle in which the last tail beat is accepted to the first corrected head beat valid on
``out_data``, at most 17 core cycles; the RTL takes 16. The tail addresses of sample 0 come from the tap
delays, and the last tail word bypasses the macro.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - return-link input register
     - 1
   * - tail address register
     - 1
   * - tail read and its output register, last word bypassed
     - 2
   * - complex multiply, two stages
     - 2
   * - accumulate 8 taps
     - 8
   * - subtract and round
     - 1
   * - output arbiter and port register
     - 1
   * - total
     - 16

Canceller lanes
---------------

Each lane owns the tail macro of its four streams and corrects one head at a time.

- A tail header is taken only while its lane is idle. ``ret_ready`` falls for one cycle after every header,
  because a registered ready cannot act on the header in its own cycle, and stays low until the tail's lane
  is idle. A header that arrives while its lane is busy therefore waits with ``ret_ready`` low, and neither
  its taps nor its words touch the lane until the lane is idle.
- When the lane takes the tail, it copies the stream's active tap bank into its eight tap registers, the
  enabled taps packed into the lowest in tap order. The MAC reads no tap memory.
- A stream stopped during a correction frees its lane at once; the lane's results for it are dropped.
- Head-hold writes from the derotator go before canceller reads. The lane reads head samples ahead of the
  MAC, in cycles free of writes, and issues a sample once its read is accepted. The data arrive three cycles
  later and the result six cycles after the issue at the earliest, so a read holds one of the lane's eight
  head fetch entries for eight cycles, and the reads keep up with one sample a cycle.
- An idle lane releases a head that is due uncorrected (the first head after a stream's start, or a tail
  timeout) once its last sample is written, ahead of any tail that waits. While such a head is due, the lane
  is not idle to the return link, so a waiting tail is taken after the release. Tails that kept the lane
  busy could otherwise hold the head off for good and stall its stream. The lane acts on a head one cycle
  after it falls due, and a tail taken in that cycle goes first. A tail timeout fires when the reader
  needs a bank for a new head, both banks are held, and no lane owns the oldest head.
- A lane that has taken a tail before its head started waits for the head's first sample, and releases
  due heads in the meantime as an idle lane does. It parks the tail's stream, symbol and tap count,
  serves the release, and returns to the tail once the release has drained. The tail stays in the tail
  macro and the taps in the tap registers, since an uncorrected release reads neither. The parked stream
  still counts as owned, so its head cannot time out, and a stop of that stream drops the tail. A park
  happens only before the head's first sample is written, so the turnaround is unchanged. Without it an
  early tail would hold a due head for up to a symbol, over 1,000 samples at L = 1,024, and overrun the
  stream's ring.
- A due head therefore waits at most for a tail payload in flight (about 70 cycles), one correction
  (about 1,130 cycles with H = 128, when it runs as the head is written) and four releases, its own
  among them (about 170 cycles each). That is about 1,900 cycles, or 220 of the ring's 448 samples.
- A blocked tail blocks the taps and phase errors behind it. In the worst return order a symbol needs about
  NSTREAM x (H x T + 70) cycles of canceller time: 8,752 cycles at 8 streams with H = 128 and T = 8, or
  1,012.2 samples, so the shortest even symbol for that order is 1,014 samples. Tails that alternate between lanes halve that. Below two
  taps the head queue sets the pace, and a stream takes about 1.25 x H + 70 cycles, so T counts as 1.25
  there.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``core_clk``
     - port, baseband PLL
     - 941 ps
     - 28 / 8 ps
   * - ``lane_rclk0`` to ``lane_rclk3``
     - ports, PHY
     - 8,136 ps
     - 160 / 8 ps
   * - ``scan_clk``
     - port, tester
     - 10 ns
     - 28 / 8 ps

In functional mode ``scan_mode`` and ``scan_en`` are 0; in scan shift both are 1, and every one of the five
root muxes (``ulrx_clock_mux``, at the clock pins) passes ``scan_clk``. The kit has no 2:1 multiplexer, so each
root mux is one ``AO22x2_ASAP7_75t_R`` with an inverter on the select; each clock passes the AO22 alone.

Lane clocks meet the core only through the elastic buffers' Gray pointers and level synchronizers: the
write pointer, the ready level and the returned reset request from each lane, the reset request to each
lane. The register request is
synchronized into the core. All other register port signals are stable while the request is high.

Clock gates
~~~~~~~~~~~

Every clock gate is an ASAP7 ICG cell. Its enable is sampled while the clock is low, so a select
registered at one edge opens the next. The test enable of every gate is ``scan_en``, so that shift clocks
every flop as in release 1.1. Gated sinks count in the insertion window, the skew and the hold figures
like any other sink.

- Macro pins. Each SRAM wrapper puts a ``ulrx_clock_gate`` on every core_clk pin of its macro, opened by
  that port's select, which comes from a register like every other SRAM input. The selects are
  ``enable`` of each ring, ``chip_enable`` of each head hold and tail, and ``write_enable`` and
  ``read_enable`` of the tap store, 16 gates in all.
- Elastic buffers. The read side reads on demand, in a cycle whose read brings a word that the macro's
  output does not already hold: after a take, after the restart that follows a lane down, and when the
  synchronized write pointer first shows the word at the read pointer written. The enable is formed in
  the cycle from registers (read pointer, lane state, synchronized pointer), so the read falls on the
  edge at which 2.0 read the new word and no release moves. The macro keeps its output between reads,
  and ``ulrx_sram_elastic`` gates the read clock with the same enable (11.6% of cycles on the workload,
  against 99.9% in 2.0). The write side takes a word in every lane cycle (99.8%) and stays ungated.
- Register banks. Synthesis replaces the recirculating multiplexer of every enable of eight bits or more
  with a gate (724 gates for 7,823 bits at NSTREAM = 8). The banks that load in most cycles keep their
  multiplexer: the stream readers' request words and sample registers (72 to 83% of cycles) and the
  output port register (every cycle).
- Bank gate sizes. The layout gives each bank gate the LVT size for its fan-out: ``ICGx4DC`` up to 16
  flops, ``ICGx5p33DC`` up to 32, ``ICGx6p67DC`` up to 48 and ``ICGx8DC`` above. An RVT gate would
  clock its bank about 29 ps earlier than the plain registers at FF while level with them at SS, because
  the tree's buffers are LVT. Each gate is placed with its bank and the tree is balanced through it.
- Macro gate sizes. A macro pin is driven by its gate alone, with no tree buffer between them. The layout
  picks the gate's strength and threshold voltage from the measured arrival, so that the macro pin lands
  nearest its aim, 9 ps before the registers' mean at SS. A gate that leaves its pin more than 4 ps late
  moves one tree level up, and a pin more than 3 ps early of its aim takes a delay buffer behind the gate.
  The weakest RVT gate adds about 167 ps at SS and the strongest 26 to 35 ps.
- Macro arrival for hold. The launching registers and the macro pins share the tree, while every SRAM
  input needs the macro's 50 ps hold (55 ps with the macros' 10% derate) and the 8 ps uncertainty. At FF
  the trees run at about 0.61 of their SS delay, so the 9 ps lead takes about 5.5 ps off each input's
  hold need. The earliest macro pin must stay 15 ps inside the window: 2.0's pins lay from 3 ps before to
  9 ps after the mean, so the lead cannot grow beyond about 12 ps. The register-to-SRAM setup paths lose
  the lead at SS against tens of ps of slack, and the SRAM-to-register paths gain it.

Resets
------

Flops have no reset pins. Each domain has one ``ulrx_sync`` reset synchronizer on its own clock, so a reset
acts only while that clock runs. Only pointers, valid bits, state machines and counters are reset.

- ``core_rst_n`` resets the core domain alone, through ``u_core_reset_sync`` on the muxed core clock, two
  core edges after the pin. Every lane is marked down, and each rejoins as below.
- ``lane_rst_nN`` low, ``lane_lockN`` low, or the core's reset request for lane N, holds lane N's write side
  in reset. The three levels enter lane N's one synchronizer side by side and are combined after it.
- The write side drops ``ready`` at its first edge in reset and clears its write pointer at the next, so
  ``ready`` falls at least one lane period before ``write_gray`` returns to zero. Out of reset, ``ready``
  rises at least one lane period before the pointer's first step. The write side also returns the request
  bit from behind its synchronizer as ``request_seen``.
- The watchdog takes down a running lane whose synchronized write pointer has not moved for 32 core
  cycles (3.7 lane words). A stopped lane clock with lock still high is caught so.

We take a lane down and back up with a handshake on the reset request:

#. The core freezes the lane's read pointer and waits, with the request low, until it sees the
   synchronized ``request_seen`` low.
#. It raises the request and holds it until it has seen ``request_seen`` high for 32 consecutive core
   cycles.
#. It drops the request and waits for the synchronized ``ready`` to rise. It clears its read pointer then,
   and the lane joins at the next marker.

A core reset puts every lane at the first step with the request low. The lane clock may start at any time
after the core reset, with lock high or low, and a stopped lane clock leaves ``ready`` and
``request_seen`` at their power-up values. For up to three lane edges after the clock starts, the lane's
synchronizer and ``request_seen`` can still show power-up contents. Only a rise of ``request_seen`` after
the core has seen it low shows that the lane clock runs, and the hold of 32 core cycles is 3.7 lane
periods. By the end of the hold every value that the core sees comes from its own request, and the write
side stays in reset, with its pointer cleared, until the dropped request reaches it. The rising ``ready``
of the third step can then only follow the dropped request, so a ready that comes from power-up state
never passes for an answer.

The core counts an overflow or a sequence error only while the lane is up and its synchronized ``ready``
is high. A lane reset or a loss of lock takes the lane down on the falling ``ready``. The zeroed pointer
arrives at least one lane period later, when the lane is already down, so neither event sets an ``ERROR``
bit. The two synchronized paths differ by about two core cycles at most, well inside that lane period.

Internal interfaces
-------------------

All are on core_clk, from registers, and a valid is a one-cycle strobe unless stated.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - rule
   * - deskew to rings
     - ``release_valid``, ``release_sample[4][31:0]``, ``release_down[3:0]``, ``release_index[15:0]``
     - one vector a strobe
   * - deskew to readers
     - ``realign_list[8][9:0]``, ``realign_count[3:0]``
     - a realign vector is the first after a stop or rejoin; both change a cycle after its release
   * - ring to readers
     - ``read_request[S]``, ``read_address[S][7:0]``, ``read_lap[S]``; ``read_grant[S]``,
       ``read_data[63:0]``, ``read_down[1:0]``, ``read_data_valid[S]``; ``written_count[16:0]``
     - the ring grants one reader a cycle after its write; data and its two down bits two cycles after
       the grant
   * - reader to engine
     - ``sample_valid``, ``sample_ready``, ``sample_data[31:0]``, ``sample_position[11:0]``,
       ``sample_symbol[7:0]``, ``sample_down``, ``sample_realign``, ``sample_start``
     - valid/ready; the reader counts credits for its body queue and head banks
   * - engine to head hold and output
     - ``rotated_valid``, ``rotated_stream``, ``rotated_data``, ``rotated_position``, ``rotated_symbol``,
       ``rotated_head``, ``rotated_flags``
     - no back-pressure; the reader's credits guarantee room
   * - output to readers
     - ``body_taken[S]`` (samples, 0 to 3), ``stream_active[S]`` from the readers
     - returns body-queue credits: two as a pair leaves, one for a stopped stream's half pair, which is
       dropped
   * - head hold to canceller
     - ``oldest_valid``, ``oldest_symbol``, ``oldest_count``, ``oldest_uncorrected``, read port; ``consume``
     - ``consume`` frees the oldest bank and returns a head credit to the reader
   * - return link to canceller and engines
     - tail header and beats, taps beats, phase error
     - ``ret_ready`` follows the canceller lanes' idle levels
   * - canceller to output
     - ``head_valid``, ``head_stream``, ``head_data``, ``head_position``, ``head_symbol``, ``head_flags``
     - one lane's corrected samples; the output packs them into beats
   * - registers to units
     - enables, antenna, offset, L, H, KP, KI, FREQ, INTEG write
     - levels; ``INTEG`` write is a strobe with data

The widths above are a guide; a unit may add a signal where the pair agree.

Size
----

Synthesis of the 2.0 RTL at NSTREAM = 8 (``make synth``, SS corner, LVT and RVT, registers kept by name,
register clock gates inferred) gives 63,571 cells, 15,790 of them registers and 740 clock gates, with
each macro counted as one cell. The frozen RTL of release 1.0 gave 74,587 cells by the same count (the
sign-off command counted 74,568 for 1.0 and 74,537 for 1.1). In 2.0 the clock gates replace the recirculating multiplexers of
7,823 register bits. The first estimate was about 51,300.

The 2.1 RTL gives 63,724 cells by the sign-off command's count (63,552 for 2.0), with 15,786 registers
and 744 clock gates: the deskew unit's four read enable registers are gone and the four read clock gates
are new.

The 3.0 RTL gives 69,369 cells by ``scripts/cell_counts.py``, 16,989 of them registers and 834 clock gates. Against 2.1 (section ulrx10,
Size) the sample rings grow by 4,175 cells with their down stretches, the canceller by 1,080 with the
lanes' eight head fetch entries and the release of due heads, the stream readers by 313 and the deskew by
244 with the realign list and the lane handshake.

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - cells, 3.0
     - cells, 2.0
     - cells, 1.0
   * - derotator engines
     - 2
     - 24,192
     - 24,324
     - 24,849
   * - canceller, with its two lanes and the tap registers
     - 1
     - 13,944
     - 12,776
     - 16,121
   * - stream readers
     - 8
     - 11,836
     - 11,488
     - 13,905
   * - output arbiter
     - 1
     - 4,258
     - 4,166
     - 7,206
   * - head holds
     - 8
     - 3,713
     - 3,726
     - 4,660
   * - sample rings
     - 4
     - 6,188
     - 2,038
     - 2,893
   * - register block
     - 1
     - 1,408
     - 1,410
     - 2,100
   * - deskew
     - 1
     - 1,577
     - 1,459
     - 1,411
   * - lane ingress
     - 4
     - 681
     - 542
     - 548
   * - return-link receiver
     - 1
     - 419
     - 422
     - 452
   * - ports, clock muxes and reset synchronizer
     -
     - 1,153
     - 1,220
     - 442
   * - total
     -
     - 69,369
     - 63,571
     - 74,587

``scripts/cell_counts.py`` gives the split. A gate goes to the unit of the first register or macro that
it drives, and an inferred clock gate to the unit of the registers that it clocks. The 1.0 column counts
the frozen RTL at commit b9aa96f.

Each CORDIC takes about 4,300 cells in its sixteen pipelined steps and each complex multiplier about
2,700. A stream reader keeps a word of read-ahead and a second word for the sample pair that straddles
two words, 128 data bits with their credit and index counters.

We keep eight streams. The output must carry eight streams at 122.88 Msps each, 983 Msps, and the
specification's goal ``bench_out_msps`` is that figure. Six streams would give 737 Msps and would save
only the two readers, head holds and their queues (about 5,000 cells), since both derotator engines and
both canceller lanes stay. The size is within the ceiling of 100,000 cells.

Floorplan
---------

The core is a 1.6:1 rectangle, long side east-west, sized so that the synthesized cells and the macros
fill 53% of it. Every flop but a synchronizer's first stage becomes a scan flop in layout, so the cells
are counted at their scan twin's area. Release 2.0 derives the outline again from its own synthesis, and
keeps the pins on their edges and in their order and the macros in their arrangement. Release 2.1 keeps
2.0's outline, since its synthesis (11,004 um2 of cells) fills it to 53.0%. The floorplan keeps that
outline while the cells fill it to within a point of 53%, and derives it again otherwise. Release 3.0's
synthesis (12,033 um2 of cells) would fill it to 55.7%, so its outline is derived again.

.. list-table::
   :header-rows: 1

   * - quantity
     - 2.0
     - 1.1
     - 3.0
   * - cells, at scan twin's area
     - 10,991 um2
     - 11,900 um2
     - 12,033 um2
   * - macros
     - 9,116 um2
     - 9,116 um2
     - 9,116 um2
   * - core at 53%
     - 37,939 um2
     - 39,654 um2
     - 39,905 um2
   * - core, snapped to a grid of 0.432 um by 2.16 um
     - 244.08 x 155.52 um (37,959 um2)
     - 251.86 x 157.68 um (39,713 um2)
     - 249.70 x 159.84 um (39,911 um2)
   * - die, 2.16 um margin on each side
     - 248.40 x 159.84 um (39,704 um2)
     - 256.18 x 162.00 um (41,500 um2)
     - 254.02 x 164.16 um (41,699 um2)

The 3.0 column is the synthesis of commit 85aee73 (the floorplan stage's report). The specification's
ceiling for the die, 41,700 um2, is the 254.02 x 164.16 um die that the same rule gives for the cells of
3.0.

The layout scripts derive the outline from the synthesized netlist in the same way (``flow/floorplan.tcl``).

- Lane pins on the west edge, lane 0 south to lane 3 north, each beside its ingress, its elastic buffer and
  its clock root.
- Every bus in one piece with its bits in index order, lowest index to the south on the west and east
  edges and to the west on the north and south edges, and the ports of each edge in release 2.0's
  sequence. No pin within the pin placer's minimum distance plus two tracks (0.192 um) of a clock pin.
- The rings behind the elastic buffers as two columns of two. Stream readers and derotator engines in the
  middle.
- Head-hold, tail and tap macros in the east half around the canceller lanes; each tail macro with its
  lane's head holds beside it, no column over 126 um. Output and return-link logic at the east edge by their
  pins, the register block north-centre.
- Macro pin edges face their logic, with a routing channel in front and room for hold cells.
- The core clock root near the centre, with the macros and the multiplier arrays close to it.

Budgets
-------

- 5% OCV on cells and nets, 10% on the SRAMs (typical view only): 218 ps clock-to-output becomes 240 ps.
- Multipliers are 16 x 16 (derotator) and 16 x 18 (canceller), two stages each. The accumulator closes in one
  cycle.
- The east ports leave about 440 ps inside the block, so their registers sit at the edge.
- SLVT at most 32% of cells by the specification, and at most 8% in release 2.1; synthesis maps to LVT and
  RVT. After each timing repair, cells whose paths keep more setup slack than a guard go back to RVT or
  LVT, flops first and the flops that launch scan links first among them. The guard is 26 ps at the tree
  and global-route stages, the first percentile of the change of setup slack at SS from the placement
  estimate to extracted wires at register inputs in 2.0, and the 10 ps setup margin on extracted wires.
- Hold repair keeps a margin of 9 ps, the first percentile over all endpoints of the change of hold
  slack at FF from the tree stage's estimate to the extracted layout in 2.0 (-8.8 ps; SRAM inputs -3.8,
  scan links -2.8). It may use the kit's delay cells HB3xp67 and HB4xp67 (34 to 41 ps at FF), so that an
  SRAM input, which needs 13 ps beyond its own path on average and 40 ps at most, takes one cell.
- Core tree at SS: every macro clock pin, every multiplier-array register and every port register between
  260 and 320 ps, the mean over all sinks in that window, all sinks within 80 ps. Lane trees within 80 ps.
- Static IR drop at most 3% a rail, with the macros at 4 mW (256x64, 256x128), 2 mW (256x32, 128x64) and
  1 mW (32x46), 46 mW in all, plus about 30 mW of logic.

Power
-----

Release 2.1
~~~~~~~~~~~

Release 2.1 keeps 2.0's function, register map and workload, and must draw at most 92.0 mW at TT on it,
8% below 2.0's 100.1 mW. 2.0's layout still spends power where the function does not need it.

- Elastic buffer reads. Each read clock pin charges 2 x 1.345 pJ an edge, 2.86 mW on core_clk. On the
  workload 2.0 reads in 99.9% of cycles and on-demand reads need 11.6% (one read per lane word), so the
  gates save 4 x 2.86 mW x (0.999 - 0.116) = 10.1 mW, less their own clock pins.
- Threshold voltage. SLVT cells carry about 90% of the leakage by the kit's tables, and their share was
  18.0% of cells. Taking them back to about 2% saves most of 2.0's 2.7 mW of leakage, about 1.5 mW, and
  a little of the logic's switching, since SLVT inputs load their drivers more.
- Hold buffers. 5,145 buffers (8% of cells) switch with their data. The delay cells and the smaller
  margin take them to about 2,000. We first put their saving at about 1 mW, but the 2.1 candidate's
  1,922 hold buffers draw 0.075 mW in all, so the saving is a fraction of a mW.

.. list-table::
   :header-rows: 1

   * - item
     - mW
   * - release 2.0
     - 100.1
   * - elastic reads on demand
     - -10.1
   * - threshold voltage recovery
     - about -1.5
   * - hold buffers
     - under -0.2
   * - expected for release 2.1
     - about 88.4
   * - target
     - 92.0

Release 2.0
~~~~~~~~~~~

Release 2.0 keeps the function and the register map of release 1.1, which draws 149.0 mW at TT on the
testbench's workload. Release 2.0 must draw at most 119 mW there (20% below 149.0 mW, which is
119.2 mW), with every other target kept. The macros' share rests on their typical-only views and on the
specification's fixed figure of 46 mW, so every macro figure here is an estimate. The fixed figure does not
depend on the design.

Macro clock pins
^^^^^^^^^^^^^^^^

The macros' views charge 1.345 pJ on each clock edge, rising and falling, whether the macro is selected
or not. A pin on core_clk therefore draws 2 x 1.345 pJ x 1.0625 GHz = 2.86 mW, and the power report of
the 1.1 layout gives 2.857 mW for the median single-port macro. A gate saves that power in every cycle in
which it stays closed, so a pin selected in a share ``d`` of cycles saves 2.857 mW x (1 - ``d``). The duties
are those of the workload.

.. list-table::
   :header-rows: 1

   * - macros
     - gated pins
     - selected share
     - saving (mW)
   * - head holds
     - 8
     - 0.027 to 0.029
     - 22.2
   * - sample rings
     - 4
     - 0.167 to 0.169
     - 9.5
   * - tap store, write and read
     - 2
     - 0.0025, 0.0059
     - 5.7
   * - tails
     - 2
     - 0.239, 0.223
     - 4.4
   * - elastic buffers, read and write
     - none
     - 0.999, 0.998
     -
   * - total
     - 16
     -
     - 41.8

Registers
^^^^^^^^^

A flop whose output never switches draws 1.28 uW in the 1.1 layout (the median over 4,629 such flops),
against a mean of 1.43 uW over all flops, so nearly all register power is clock-pin power. A gate on a bank
of ``w`` bits that loads in a share ``s`` of cycles saves about 1.28 uW x (``w`` x (1 - ``s``) - 1), the gate
being counted as one more flop.

- The 254 banks of eight bits or more that load in under half the cycles hold 7,587 bits, and their gates
  save 9.1 mW: 2.3 in the stream readers, 2.2 in the output, 1.8 in the canceller, 0.8 in the derotator
  engines, 0.7 in the head holds, 0.6 in the register block, 0.5 in the rings and 0.1 in the rest.
- The readers' banks that stay ungated would save 0.13 mW in all.
- The canceller's tail word (128 bits a lane) loads only after a tap that takes a store sample. It loaded in
  every cycle in 1.1 and loads in 68 to 69% of cycles now, which saves 0.10 mW.

The estimate leaves out the power of the clock tree below each gate and the removed multiplexers.

Budget
^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - mW
   * - release 1.1
     - 149.0
   * - macro clock gates
     - -41.8
   * - register bank gates, tail word included
     - -9.2
   * - expected for release 2.0
     - 98.0
   * - target
     - 119

The macro gates alone would give 107.2 mW. The margin of about 21 mW covers the clock tree that the bank
gates add, which the estimate does not charge.

ulrx10, the ten-stream block
----------------------------

Release 3.0 adds ``ulrx10`` for the baseband's larger sectors: the same RTL at NSTREAM = 10, the top of
the accepted range of 6 to 10, as a block of its own with its own floorplan, outline, layout, sign-off
configuration and hand-off views. Both tops take their ports and body from ``rtl/ulrx_top.svh`` and
differ only in NSTREAM, so ulrx10 has ulrx's ports, clocks, modes, port budgets and instance names.

.. list-table::
   :header-rows: 1

   * - item
     - ulrx
     - ulrx10
   * - stream readers and head holds (fakeram7_256x32)
     - 8 and 8
     - 10 and 10
   * - derotator engines, four slots each
     - 2
     - 3, the third serving streams 8 and 9
   * - canceller lanes and tail stores (fakeram_256x128)
     - 2
     - 3, lane k serving streams 4k to 4k+3
   * - tap store (fakeregfile_128x64)
     - two banks a stream
     - one bank a stream, 80 of 128 words
   * - elastic buffers and sample rings
     - 4 and 4
     - 4 and 4
   * - macros
     - 19, 9,116 um2, 46 mW
     - 22, 11,223 um2, 54 mW
   * - output
     - 983.0 Msps, about 0.46 beats a cycle
     - 1,228.8 Msps, about 0.58 beats a cycle
   * - CONTROL stream enables, ERROR ring overrun, ID 15:8
     - 7:0, 23:16, 8
     - 9:0, 25:16, 10

Rates
~~~~~

With all ten streams on one antenna the ring sees 614.4 M reads and 61.4 M writes a second, 64% of core
cycles, and a read waits at most ten cycles, well inside the 17 cycles that a stream takes to use one
ring word. Each engine derotates at most 491.5 Msps, 46% of its cycles. The return link carries about 750
beats a symbol (ten tails of 65 beats, ten taps packets of 9 and ten phase errors), about 90 M beats a
second at 1,024 samples, under 9% of its cycles.

Return order
~~~~~~~~~~~~

A held tail blocks the return link, so in the worst return order a symbol needs NSTREAM x (H x T + 70)
cycles of canceller time, 10,940 cycles at ten streams, or 1,265 samples, above the reset symbol length of
1,024. The interface states that figure for ulrx10 and asks the equalizer to rotate tails over the three
lanes. In stream order three lane changes overlap, and the canceller keeps up at 1,024 samples. The
testbench runs the worst order at the shortest even symbol length above that figure and the workload in
stream order at 1,024.

Turnaround and tap store
~~~~~~~~~~~~~~~~~~~~~~~~

Three canceller lanes can offer a head's first beat in the same cycle. With uncorrected heads starting on
lanes 1 and 2 in the cycle in which lane 0's corrected head reaches the output, the round robin would let
lane 0's first beat leave at 18 cycles. At three lanes the first beat of a corrected head therefore ranks
above the first beats of uncorrected heads. Tails end at least 66 cycles apart, so at most one such beat
waits and the turnaround stays 16 cycles. At two lanes the arbiter is that of 2.1.

The tap store keeps one bank a stream, and the canceller lane's own tap registers, loaded by the copy when
the stream's tail is taken, act as the second bank. The outcome at the ports equals two banks' only if no
taps write for stream s lands between the first and last read of stream s's copy. The return link delivers
one packet at a time and ``ret_ready`` holds a tail off while its lane is busy, so a packet directly
behind a tail is written after the copy ends. An RTL assertion checks that no copy overlaps a taps write
to its stream.

Size
~~~~

We estimated about 87,000 cells from 2.1's synthesis by unit. The first synthesis of ulrx10 (commit
8f5cc47) gave 87,563 cells. The RTL of layout 8 removes engine 2's two unused slots, keeps every vector
read inside its range, ranks a corrected head's first beat first at three lanes and flags a body beat
down from either sample, and gives 87,160 cells, 20,859 of them registers and 967 clock gates. The RTL of
release 3.0 adds the rings' down stretches, the realign list, the canceller lanes' eight head fetch
entries and the lane handshake, and gives 92,512 cells, 22,231 of them registers and 1,069 clock gates.
Against layout 8 the rings grow by 4,185 cells, the readers by 559, the canceller by 492 and the deskew
by 205. The specification's ceiling is 173,000.

.. list-table::
   :header-rows: 1

   * - unit
     - ulrx 2.1
     - ulrx10, first synthesis
     - ulrx10, layout 8
     - ulrx10, 3.0
   * - derotator engines
     - 24,402
     - 34,571
     - 34,469
     - 34,590
   * - canceller, with its lanes and tap registers
     - 12,864
     - 19,990
     - 19,750
     - 20,242
   * - stream readers
     - 11,523
     - 14,330
     - 14,342
     - 14,901
   * - output arbiter
     - 4,182
     - 6,282
     - 6,187
     - 5,949
   * - head holds
     - 3,712
     - 4,738
     - 4,722
     - 4,736
   * - sample rings
     - 2,013
     - 2,264
     - 2,283
     - 6,468
   * - register block
     - 1,416
     - 1,618
     - 1,638
     - 1,633
   * - deskew
     - 1,333
     - 1,360
     - 1,369
     - 1,574
   * - ports, clock muxes and reset synchronizer
     - 1,222
     - 1,371
     - 1,373
     - 1,341
   * - lane ingress
     - 650
     - 647
     - 641
     - 672
   * - return-link receiver
     - 426
     - 392
     - 386
     - 406
   * - total
     - 63,743
     - 87,563
     - 87,160
     - 92,512

The output arbiter grew by about 1,800 cells against the 1,000 that we allowed for it and the register
block together, since its queues and rank logic widen with the stream index and the third lane.

Outline
~~~~~~~

The outline follows the same rule as ulrx's: a 1.6:1 rectangle sized so that the cells, at their scan
twin's area, and the macros fill 53% of the core. The first synthesis gave a die of 51,419 um2. The
mends of release 3.0 (the rings' down stretches, the realign list, the canceller lanes' deeper fetch
queue and the lane handshake, then the head hold's second realign position and the output's drop of a
stopped stream's half pair) add 1,042 um2 of cells, so at 53% the die comes to 53,379 um2, 3.8% above
that figure. The 53% of the floorplan rule binds, so the 3.0 figure is the die ceiling, and it stands
as a goal on ``die_area_um2`` in ulrx10's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - quantity
     - ulrx10, first synthesis
     - ulrx10, 3.0
   * - cells, at scan twin's area
     - 14,941 um2
     - 15,983 um2
   * - macros
     - 11,223 um2
     - 11,223 um2
   * - core at 53%
     - 49,367 um2
     - 51,332 um2
   * - core, snapped to a grid of 0.432 um by 2.16 um
     - 279.07 x 177.12 um (49,429 um2)
     - 286.42 x 179.28 um (51,349 um2)
   * - die, 2.16 um margin on each side
     - 283.39 x 181.44 um (51,419 um2)
     - 290.74 x 183.60 um (53,379 um2)

The layout scripts derive the outline again from each synthesis, so a smaller netlist gives a slightly
smaller die inside the ceiling.

Clock tree
~~~~~~~~~~

ulrx10's core tree keeps ulrx's aim (registers' mean at 289 ps at SS, macro pins 9 ps ahead of it) and
its margin of 15 ps to the specification's 260 to 320 ps. On the 3.0 RTL the tree builder left the
branches up to 15 ps apart and the whole tree about 10 ps late, so the multiplier and port registers
spread over more than the 30 ps that the margin leaves. ulrx10's settings therefore turn on the branch
balance of ``flow/clock_balance.tcl``: each branch buffer takes, of three sizes in three threshold
voltages and never weaker than built, the cell that brings its registers' mean nearest the root's aim,
once after the tree is built and again, leaves included, after the tree stage's repair. The runs that
led to it are in the ULRX10 layout record, layouts 6 to 8; since release 3.0's layouts both blocks' settings
turn it on.

The tree stage times on placement estimates, and the routed trees of both blocks at commit 85aee73 stood
7.5 ps early of the window's centre, with ulrx's multiplier registers over 31 ps. A trim stage between
routing and the ECO stage (``flow/trim.tcl``, ``flow/insertion_trim.tcl``) therefore times the routed
layout at SS alone, as ``make measure`` does, and swaps threshold voltages only, which keeps every
footprint and route: first the leaf that drives the earliest or latest window sink, while that narrows
the window sinks' span toward 22 ps, then the core clock's mux and the single-load buffers below it, to
bring the span's middle nearest 290 ps. The ECO stage applies the swaps before its repair.
