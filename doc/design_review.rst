ULRX design review
==================

The plan was reviewed against the requirements before design work began. The reviewers had no part in the
plan and worked concrete cases through it. A second reading of the plan against the requirements added
cases R1 to R6. Each row gives the failing case, its severity, the fix now in the specification and the
test or run that covers it. Bench runs are named as in the ULRX verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With one MAC a lane and 8 taps, head sample 1 is ready 8 cycles after sample 0, so a first beat of two
       samples leaves 24 cycles after the last tail beat, against 17.
     - serious
     - The first head beat carries sample 0 alone, flagged single.
     - bench run turnaround; the 17-cycle check in every run
   * - DR2
     - Two MAC lanes sharing the tap store's one read port run at half rate or wait about 960 cycles, and
       10 streams need 160 entries in 128.
     - serious
     - Each lane has eight tap registers, loaded from the tap store when it takes a tail.
     - bench run turnaround
   * - DR3
     - A tail for a busy lane is written into the single-port tail macro while the lane reads it, so words are
       lost or reads slow down. The bench cannot see the macro's pins, so no conflict assertion stands at
       the macro.
     - serious
     - A tail is taken whole and only while its lane is idle.
     - bench run turnaround
   * - DR4
     - A registered ``ret_ready`` cannot stop a one-beat payload right behind a header, so a tail is taken for a
       busy lane.
     - serious
     - ``ret_ready`` falls for one cycle after every header and rises only if the tail's lane is idle.
     - bench run link
   * - DR5
     - A held tail blocks the link, so lanes run in turn: in stream order a symbol needs 6,300 to 7,800 cycles
       and a 600-sample symbol overflows the head hold.
     - serious
     - The plan states the shortest symbol for the worst order, and the interface asks for tails alternating
       between lanes and for ``out_data`` to be taken while ``ret_ready`` is low.
     - bench run worstorder
   * - DR6
     - Head-hold writes and canceller reads meet on the single-port macro, and the MAC had no stall.
     - serious
     - Writes go first. Each canceller lane reads head samples ahead of the MAC in cycles free of writes,
       with eight head fetch entries, so its reads keep up with one sample a cycle.
     - bench run headhold
   * - DR7
     - A lane clock that stops with lock high stalls the common read, and the healthy lanes overflow while the
       failed lane stays up.
     - serious
     - A watchdog takes down a running lane whose write pointer has not moved for 32 core cycles.
     - bench run clockstop
   * - DR8
     - A lane that comes up behind the running lanes never rejoins.
     - serious
     - A rejoin stops the running lanes at their next marker until the joining lane shows it, and the lanes
       are released together.
     - bench runs lanereset and skew
   * - DR9
     - Lanes at +200 and -200 ppm drift a word every 20 us, and the fast lane's buffer overflows.
     - serious
     - The ingress drops fill words, so every lane writes at the sample rate.
     - bench run ppm
   * - DR10
     - After a lane clock restart or a core reset, the core clears its read pointer while the lane keeps its
       write pointer, and stale words are read.
     - minor
     - The core runs a handshake on its reset request into the lane, which the lane answers from behind its
       own synchronizer (``request_seen``). The core raises the request once it has seen ``request_seen``
       low, holds it until ``request_seen`` has been high for 32 core cycles, and clears its read pointer
       only on the next rising ready.
     - bench runs clockstop and corereset
   * - DR11
     - A core reset while ``reg_ack`` is high makes the core repeat the access with a changed address.
     - minor
     - Superseded by R6: ``reg_ack`` holds during reset while the request is high, so a completed access is not
       repeated.
     - bench run corereset
   * - DR12
     - At 9 or 10 streams three lanes' head beats meet at the output, and the first head beat waits 2 cycles.
     - minor
     - A lane's first head beat goes first.
     - bench run turnaround at 8 streams; 9 and 10 streams not run
   * - DR13
     - Every SRAM input needs about 63 ps of hold at FF, so about 1,200 inputs may each need a delay cell.
     - minor
     - Room for about 2,500 hold cells in the pin channels.
     - routed hold at FF in the whole sign-off runs (run record Whole sign-off runs)
   * - DR14
     - Four rings or two tails stacked are 168 um tall in a core about 147 um tall, and cell area was
       under-counted.
     - minor
     - Rings as two columns of two; each tail with head holds beside it; core from the first synthesis.
     - floorplan check and layout picture
   * - DR15
     - A ring read can wait NSTREAM cycles when all streams read one antenna.
     - minor
     - Stated as NSTREAM cycles, with one word of read-ahead in each reader.
     - bench run worstorder
   * - DR16
     - The insertion limit read as a mean lets port registers sit anywhere from 220 to 360 ps.
     - minor
     - Every macro clock pin, multiplier-array register and port register lies between 260 and 320 ps.
     - clock tree measurement on the routed layout (run record Clock trees at the specification's insertion window)
   * - R1
     - A tail header taken while its lane corrects another stream's head copies the new stream's taps into
       the lane, and the rest of that head is corrected with the wrong taps.
     - serious
     - The copy happens only when the lane takes the tail, which waits for the lane to be idle.
     - bench run turnaround
   * - R2
     - A core reset in mid-tail leaves the link out of frame, since a payload beat is then read as a header.
     - serious
     - ``ret_ready`` stays low during and 16 cycles after a core reset, and the sender restarts with a header.
     - bench run corereset
   * - R3
     - A joining lane that has just missed its marker stops the running lanes for a whole multiframe, and
       their buffers overflow.
     - serious
     - The running lanes wait at most 128 cycles, then go on without the joining lane, which tries again at
       the next marker.
     - bench run lanereset
   * - R4
     - Losing one antenna in mid-head leaves its head incomplete, the canceller lane never idle, and the
       link blocked for every stream.
     - serious
     - A down lane gives zero samples, flagged down, so heads complete and the lane goes idle.
     - bench run antennaloss
   * - R5
     - The first head after a start has no tail, so the block and the equalizer wait for each other; a tail
       delayed across a reset is applied to the wrong head.
     - serious
     - The first head is released uncorrected; tails carry their symbol number, and a mismatch is
       discarded.
     - bench runs link and backpressure
   * - R6
     - A register write raised during a core reset is acknowledged after it without being made.
     - minor
     - ``reg_ack`` never rises during reset, and a request pending after reset is carried out.
     - bench run corereset

Release 2.0
-----------

The power plan of release 2.0 was read against the same requirements, and cases DR17 to DR21 were added.
Each fix is in the 2.0 design, and each row names the check that covers it. DR30 to DR35 are faults of
the RTL that both blocks share, found at the ports against the ULRX interface specification and the plan;
each is mended in both blocks. The rules that release 3.0 changed (Rates, Canceller lanes, Resets, Down
and realign flags) were then read against the requirements and the plan in the same way, and cases DR36
to DR43 were added.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR17
     - A gate at each macro clock pin adds 26 to 35 ps at SS in its strongest sizes (167 ps in ICGx1 RVT),
       so the macro pins, which the tree reached at 287 to 299 ps, land at 313 to 325 ps, outside the
       15 ps margin and partly outside 320 ps. At FF the macros clock about 21 ps later, which adds hold
       at about 1,000 SRAM inputs.
     - serious
     - Each macro gate drives its pin alone. Its strength and threshold voltage are chosen from the
       arrival measured after the tree, and a pin that stays late behind the strongest gate takes its gate
       one tree level up. SRAM-input hold at FF is repaired with the gates in place.
     - insertion window report on the routed layout (``make measure``); hold at FF in the sign-off
       command's slack check; hold buffers at SRAM inputs counted in the release record
   * - DR18
     - Bank gates of one size below the leaves clock a 32-flop bank behind an ICGx1 RVT at about 420 ps
       at SS against 283 ps for the earliest register, so the 80 ps skew fails, and each scan link into
       the bank needs about 59 ps more hold at FF.
     - serious
     - Each bank gate takes the LVT size for its fan-out (x4DC to x8DC) in the tree step, the tree builder
       balances through the gates, and gated flops count in every skew, window and hold report.
     - skew and window report over every register sink, gated ones included (``make measure``); hold
       buffers by mode in the release record
   * - DR19
     - In a netlist simulation without delays the clock tree is one event and a gated clock a later one,
       so gated macros and banks take the next cycle's select, address and data, and shift loses a bit at
       each link into a gated flop.
     - serious
     - Flop cells take a 20 ps clock-to-output delay in every netlist simulation: the sign-off command's
       ``sim.delay_ps`` until release 2.1, and the same value in the scan shift, X check and netlist
       bench runs. From release 3.0 both configurations leave it out of the command's gate simulation,
       whose flop models store by non-blocking assignment: there the delay made Verilator 50 to 100
       times slower, past any session (ULRX verification plan, section Gate simulation); the own
       netlist runs keep it.
     - ``make netlist-race`` (runs/netlist_race.rst: without the delay Verilator fails the workload, by
       the order of the kit's flop models on the ungated tree, and passes with it); every netlist run of
       ``make signoff``; on ulrx10 the command's gatesim check without the delay, 96 runs passed on
       layout 8
   * - DR20
     - A register stored as its complement differs from the RTL in its next state in every cycle, so the
       equivalence checks fail.
     - serious
     - Synthesis keeps every register's polarity, and the inverters behind flop outputs stay. They are
       counted by ``scripts/cell_counts.py``.
     - the sign-off command's equiv and rtl checks on the 2.0 netlists; ``make equivalence``
   * - DR21
     - A stage gated on its valid, such as the canceller's tail word, changes its would-be load while the
       gate is closed, so an assertion that the held value equals the would-be load fails at the first
       tail.
     - serious
     - Two kinds of check. A bank whose gate replaces a recirculating multiplexer must hold what it would
       have loaded while the gate is closed. A stage gated on its valid must never be read after a skipped
       load.
     - second kind: the tail word's assertion in every bench run on RTL, and ``make
       gate-assertions-fails``. First kind: the equivalence checks and ``make equivalence-fails``, since
       synthesis infers every bank gate from the RTL's own load enable (see the verification plan)
   * - DR22
     - A read enable registered one cycle ahead cannot act on the synchronized write pointer in the cycle
       it changes. After a take, the trailing lane's read finds the next word unwritten and the macro
       returns last lap's word, which the valid tracking marks current; the sequence check then sees a
       word 480 behind, raises underflow and takes the lane down on every word.
     - serious
     - The read enable is formed in the cycle from registers (read pointer, lane state, synchronized
       pointer), so the read falls on the edge at which 2.0 read the new word. A word counts as current
       only after a read made while the pointer showed it written.
     - the bench on RTL and netlists (every run takes words from a trailing lane); the deskew probe's
       bound in all its runs (``make deskew``); the RTL assertion that no head is taken as current
       without a read at its pointer once written, in every bench run on RTL, and its bad case of a
       registered enable in ``make gate-assertions-fails``
   * - DR23
     - Macro pins 12 ps before the registers' mean leave no room for their scatter, since 2.0's pins lay
       from 3 ps before to 9 ps after the mean and the earliest would come within 12.5 ps of 260 ps.
     - serious
     - The macro pins aim 9 ps before the mean, a pin may lie at most 3 ps early of its aim without a
       delay buffer, and the hold gain is budgeted at about 5.5 ps at FF.
     - insertion window report on the routed layout (every macro pin at least 15 ps inside 260 to 320 ps,
       ``make measure``); hold buffers at SRAM inputs before and after (``make hold-buffers-final``)
   * - DR24
     - The kit's delay cells match the flow's bar on ``*xp*`` cells, so the repair strings two or more
       ordinary buffers on each SRAM input and the hold-buffer count cannot approach its target.
     - minor
     - HB3xp67 and HB4xp67 are allowed in the hold repair alone, one cell per input, and the target is
       3,000 hold buffers.
     - hold buffers by endpoint class on the final layout (``make hold-buffers-final``); the sign-off
       command's DRC and hold checks
   * - DR25
     - At ten streams three canceller lanes can offer first beats in one cycle. If uncorrected heads start
       on lanes 1 and 2 in the cycle in which lane 0's corrected head reaches the output, and the round
       robin serves them first, lane 0's first beat leaves at 18 cycles against 17.
     - serious
     - At three lanes the first beat of a corrected head ranks above the first beats of uncorrected heads.
       Tails end at least 66 cycles apart, so at most one such beat waits. At two lanes the arbiter is
       unchanged.
     - ulrx10 bench run firstbeats (uncorrected releases on lanes 1 and 2 timed against a tail end on lane
       0); the 17-cycle check in every run of both blocks
   * - DR26
     - The floorplan grouped head holds by count (heads / tails gives 3 at ten streams), so stream 9's
       head hold would never be placed, and an even split would put stream 7's head hold with lane 2.
     - serious
     - A head hold joins the group of its stream's lane, stream index / 4 from its instance name (4, 4
       and 2 head holds).
     - floorplan check on ulrx10's placed design (``make check BLOCK=ulrx10``) and its bad case of the
       head holds of streams 7 and 8 swapped (``make check-fails BLOCK=ulrx10``)
   * - DR27
     - The shortest symbol for the worst return order was not carried to ten streams: NSTREAM x (H x T +
       70) gives 10,940 cycles, 1,265 samples, above the reset length of 1,024. In stream order three lane
       changes overlap and the canceller keeps up, so a run in stream order hides the limit.
     - serious
     - ulrx10's interface states 10,940 cycles (1,265 samples) as the shortest symbol for the worst
       order, names three lanes with streams 8 and 9 on lane 2, and asks for tails rotated over them.
     - ulrx10 bench run worstorder at the shortest even symbol length above the figure, with no head-hold
       overflow; ulrx10's workload in stream order at 1,024 samples
   * - DR28
     - With 2.1's group widths the middle region of ulrx10 would hold the ten readers and three engines
       at 116% of its area.
     - minor
     - Lane 2's two head holds stand on its tail in one column, and the middle region's width is derived
       from the readers' and engines' cell area.
     - region widths and fill in the floorplan report of ulrx10's layout record; the placement's density
       map
   * - DR29
     - Every check on both blocks would take CI to about 28 minutes against its 20-minute aim.
     - minor
     - Mutants and coverage run on one block; design, bench, the flow through global placement, the early
       check and the equivalence job run on both.
     - CI time in the run table
   * - DR30
     - A stream on antenna 1 reads 250 vectors behind while lane 1 is reset and rejoins. The ring gave
       every read the down state of the latest released vector, so the stream flags running samples once
       the lane is down and leaves the zero samples of the stretch unflagged once the lane runs again. A
       stream close behind flags a body beat of two running vectors (ulrx10) or one whose first sample ran
       (ulrx), and the head pair (1, 2) of a head whose samples from 2 on were down.
     - serious
     - Each ring keeps its lane's down time as up to eight stretches of vector indexes and tests both
       samples of every word that it reads against them, so each sample carries the down bit of its own
       vector. With markers 64 or more samples apart the stretches cover every vector that a stream can
       still read before a ring overrun.
     - bench run downflag in both blocks (every beat of the antenna's streams against the model's down
       stretch); the down stretches of realignpair
   * - DR31
     - Every stream reads about 240 vectors behind while lane 1 rejoins at vector 1,536 and lane 3 at
       1,600. Each reader kept one realign index, which the later vector overwrote, so most streams flag
       only their first sample at or after 1,600.
     - serious
     - The deskew keeps the latest eight realign vectors in a list, and each reader counts those that it
       has taken, so it flags its first sample at or after each of them. With markers 64 or more samples
       apart the list holds every realign vector ahead of a stream.
     - bench run realignpair in both blocks (the realign bit exact on every beat)
   * - DR32
     - Three streams of canceller lane 0 at eight taps with H = 128 and L = 290 keep the lane busy with
       tails, about 3 x 1,094 cycles of every 2,508. A lane that released a due head only while no tail
       waited never releases the first head of a fourth stream of the lane, and that stream's reader
       falls behind its ring and sets its ring overrun bit.
     - serious
     - An idle lane releases a head that is due uncorrected ahead of a waiting tail, and is not idle to
       the return link while such a head is due. An overloaded lane then times heads out instead of
       stalling a stream.
     - bench run dueheads in both blocks (each head against the model's corrected or uncorrected beats,
       no ring overrun bit, the tail-timeout and mismatch bits at the end)
   * - DR33
     - A head held whole leaves in 344 cycles, 0.37 samples a cycle, against about 160 at the head queue's
       0.8. Four head fetch entries, each held about 11 cycles, let at most four samples be in flight. Below
       two taps the worst return order then needs about twice the canceller time that the budget states,
       and heads time out at symbol lengths that the interface allows.
     - serious
     - Each lane has eight head fetch entries and issues a sample once its read is accepted, so an entry is
       held eight cycles and the output's head queue sets the pace. The budget NSTREAM x (H x T + 70)
       counts T as 1.25 for a stream with fewer than two taps.
     - bench run headrate in both blocks (every corrected head within 200 cycles from its first beat to its
       last)
   * - DR34
     - A lane clock that starts after the core reset, or starts with its lock low, leaves the lane's
       ready at its power-up value, or shows the reset synchronizer's power-up contents for a few lane
       edges. The core took that level for the lane's answer and joined a write side that had not been
       reset, with its write pointer at 23 or 32, so ``ERROR`` read an overflow or underflow bit before
       any lane had joined.
     - serious
     - The lane returns the core's request from behind its synchronizer, and the handshake of DR10 takes
       only a rise of that answer after the core has seen it low, held for 32 core cycles. A lane that
       fails waits about 77 core cycles for the handshake and joins at the next marker after it.
     - bench runs lateclock and latelock from random register values in both blocks (``make power-up``,
       16 starts each); ``make power-up-fails``, whose deskew takes a low ready for the answer
   * - DR35
     - A lane reset or a loss of lock dropped ready and zeroed the write pointer at the same lane edge.
       The two cross in synchronizers of their own with no bound between them, so the zeroed pointer
       can reach the core a cycle before the falling ready, with a fill of 33 to 63, and set the lane's
       overflow bit, where the interface allows no ``ERROR`` bit.
     - minor
     - The write side clears its pointer only at an edge at which ready is already low, and the core
       counts overflow and sequence errors only while the synchronized ready is high. The crossing entries
       of both sign-off configurations state this order.
     - bench run lanedrop (eight drops by reset and by lock, ``ERROR`` read after each); ``make
       ready-late``, which runs it with ready a core cycle behind the pointer
   * - DR36
     - A stream sends tail k as soon as head k has left, so its canceller lane takes the tail and waits a
       symbol for head k + 1. A head of another stream on that lane falls due uncorrected meanwhile (its
       first head, or a timeout). The lane served due heads only when idle, so that stream's reader
       stalled about 8,700 cycles and its ring overran (``ERROR`` 0x00028000).
     - moderate
     - A lane whose taken tail still waits for the first sample of its head parks the tail, releases the
       due heads, and then corrects the tail's head with the tail and taps that it kept. A due head waits
       for at most one correction and the lane's other due heads.
     - bench run earlytail in both blocks
   * - DR37
     - The plan kept the rings' down stretches by index modulo 1,024 and gave no rule of age, so a
       stretch older than 1,024 vectors, or one still open after 1,024, would alias onto vectors that
       ran.
     - serious
     - The plan states the rule that the rings apply: a closed stretch is dropped 512 vectors after its
       end, and one that began 512 or more vectors ago counts as begun before every vector held.
     - antennaloss, whose lane 1 stays down from mid-run to the end, a stretch open for thousands of
       vectors; no run reads near a closed stretch 1,024 vectors after its end
   * - DR38
     - With markers closer than 64 samples, more than eight realign vectors can lie ahead of a stream, and
       the reader's count of them wraps at 16, so flags beyond the oldest are lost too.
     - minor
     - None in the design. The interface states that the flags are exact with markers 64 or more samples
       apart and that beyond the latest eight they can be lost.
     - realignpair (markers 64 samples apart)
   * - DR39
     - A joining lane whose clock stops, or stops during the handshake after the edge that passes the
       request, stays joining, since the watchdog watches running lanes. The running lanes then stop at
       every marker for up to 128 cycles, and with short multiframes they overflow.
     - moderate
     - None in 3.0, which adds no watchdog for joining lanes. The interface and the integration notes
       state what a stopped lane clock does to each lane state.
     - none
   * - DR40
     - A running lane loses lock and its clock stops in the same lane period. The lock never reaches the
       core, so the watchdog takes the lane down and sets its bit, where the interface promised no bit for
       a loss of lock.
     - minor
     - The interface states that a lane reset or a loss of lock acts without an ``ERROR`` bit while the
       lane clock runs, and that with the clock stopped the watchdog takes a running lane down.
     - none
   * - DR41
     - The worst return order of ulrx needs 8,752 cycles a symbol, 1,012.2 samples, so the stated 1,012
       leaves the return link 2 cycles further behind every symbol.
     - minor
     - The interface and the plan give 8,752 cycles and 1,014 samples, the shortest even length.
     - bench run worstorder (L = 1,024 in ulrx)
   * - DR42
     - A lane reads a head hold between its stream's own writes, which go first, so while that stream's
       reader catches up at one write every fourth cycle the lane reads at 0.75 samples a cycle, not 0.8.
     - minor
     - The plan states the lower rate; the budget changes by under 10 cycles a stream.
     - none
   * - DR43
     - The interface did not state that a head due uncorrected goes ahead of a waiting tail and holds
       ``ret_ready`` low, and it fired the tail timeout on a tail that "has not come" where the plan fires
       it when no lane owns the head. A tail whose header waits for its lane then gave different outcomes.
     - moderate
     - The interface's Return link states the due-head rule, its table of requests that meet has rows
       for it, and a head times out when no lane has taken its tail.
     - bench runs dueheads and earlytail
   * - DR44
     - The head hold kept one realign position a bank, which a second realign sample overwrote. A head
       that held two realign vectors, as one of 128 can with markers 64 samples apart, flagged only the
       later in its head beats, while body beats flagged both.
     - moderate
     - Each bank keeps the positions of its first two realign samples, the later replaced by any third.
     - bench run realignhead
   * - DR45
     - At H = 2 and L = 4 a canceller lane gets a head every 8.6 cycles and releases one every 11. Heads
       time out, every ring overruns, and with due heads back to back a waiting tail never gets its lane,
       so ``ret_ready`` stays low for good.
     - major
     - The interface narrows the valid settings to ``L`` of at least ``H`` + 32, at which a lane releases
       eight heads within one symbol, and states the longest wait of a tail behind due heads.
     - bench runs shortsymbol
   * - DR46
     - A head corrected as it is written judges each beat against the down samples written so far. A
       running sample between two down stretches of its head is flagged only when read after the second
       stretch is written.
     - minor
     - The interface leaves the down flag free for such a beat.
     - none
   * - DR47
     - With markers closer than 64 samples a head of 128 can hold three realign vectors. The head hold
       keeps two positions a bank, so the head beat at the middle vector left unflagged, while the
       interface bounded the realign flags only for a stream reading far behind.
     - minor
     - The interface, the plan and the integration notes state the 64-sample limit for every realign
       flag; the head hold is unchanged.
     - none (documents)
   * - DR48
     - A stop that reached the output between a body pair's two samples left the even sample as a half
       queue entry whose credit never came back, since credits return as whole pairs leave. Each such
       stop lost one of the reader's four body credits, and with one left a restarted stream stalled
       after its first head, holding its canceller lane and ``ret_ready`` with it.
     - severe
     - The output drops a stopped stream's half pair and returns its credit.
     - bench run stopstart
