Europa-EVB verification
=======================

The block is verified at its pins by one self-checking testbench, ``evb_tb``
(``tb/evb_tb.sv``), against the specification (Europa-EVB event builder:
specification) and the interface description (Europa-EVB interface). A Python
reference model (``model/evb_model.py``) was written from the same two
documents before the RTL. The bench instantiates ``evb_top`` as ``dut`` with
the kit's SRAM models, so the four slices are tested where they stand
(``dut.u_slice0`` to ``dut.u_slice3``).

How the checking works
----------------------

The bench plays the four link receivers, the timing block, the four
serializers and the register master. ``core_clk`` runs at the period that
sign-off passes (``+period_ns``, 6.25 ns by default) and ``reg_clk`` at 25 ns
with a phase of about 3.14 ns, so the two clocks never share an edge.

Every word taken on a ``tx`` port is compared with the next word expected for
that port, which checks the event header fields, every fragment word and its
flags, the trailer's CRC-32 and word count, and the order of events at each
destination. The expected words come from one of two places:

* In the scripted runs the reference model writes a script of bench
  operations (accepts, fragments, pauses, register writes, waits) and the
  words it expects on each port, into ``tests/cases``. The bench reads both
  with ``$readmemh`` and executes the script. Where the outcome depends on
  timing (a timeout, or how far a fragment got before its context closed),
  the script is built so that only one outcome is possible, and the model is
  told that outcome.
* In the generated runs (sustained load, backpressure, resets) every event is
  complete, and the bench builds the expected words itself when it sends the
  accept. Its generator and CRC are the model's, word for word. Every scripted
  case starts with a few sample words from the model that the bench compares
  with its own generator.

One kind of event is checked against the rule instead of a fixed list of
words. When a context times out while its fragments are still arriving, how
far each fragment got depends on the cycle of the close. The bench then
takes the cut mask from the event header, requires the timeout bit to match
it and no source to be missing, and accepts each fragment as any prefix of
the words that the link sent, ended by a word with the last and cut flags
where its cut bit is set. The trailer is checked against the words that
came, and each cut fragment adds one to the expected ``DROP_CLOSED``.

Counters are read over the register port after the links and the tx ports
have gone quiet, and compared with the model's values, or with the bench's own
count for generated traffic. ``TX_STALL`` and ``RX_STALL`` are compared with
the stall cycles that the bench saw at the pins. The same check reads the live
count of every ``CTX_STATUS`` register and the ``trg_busy`` bit of
``STATUS``, and compares ``trg_busy`` at the pin with the value that those
live counts imply.

Monitors run through every run:

.. list-table::
   :header-rows: 1

   * - monitor
     - rule
   * - tx hold
     - once ``txP_valid`` is high, valid, data and flags hold until the word is taken
   * - closed ports
     - ``rxP_ready`` and ``txP_valid`` low and ``trg_busy`` high while ``core_rst_n`` is low, in the first three ``core_clk`` edges after its release, and in BIST
   * - ports open
     - a link word offered at the fifth edge after a core reset is taken
   * - read data
     - ``reg_rdata`` is zero whenever ``reg_ack`` is low
   * - acknowledge
     - ``reg_ack`` rises only while ``reg_req`` is high
   * - watchdog
     - a run that passes 400,000 core cycles, a drain or a wait that does not finish, or a register transfer without acknowledge ends with ``BENCH FAIL``

A run prints ``BENCH FAIL`` with the port, the time, the expected and received
words (decoded for headers and trailers) and the last words before it, and
stops. A run that passes ends with ``BENCH PASS``. The bench writes no files.

Runs
----

Each run is selected with ``+test=NAME``. The second and third columns say
what a run drives and checks beyond the monitors above. The last column gives
the finding of the design review (Europa-EVB design review) and the row of
"Requests that meet" in the interface description that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - run
     - drives
     - checks
     - covers
   * - ``sustained``
     - all four links at full rate, 31-word payloads, accepts 24 events ahead and held off by ``trg_busy``, minimum timeout; then the same traffic with 32-word and with 38-word payloads
     - payload rate over 2 x 4,096 cycles after a 2,048-cycle warm-up with 31-word payloads, and over four slot periods of 128 x (*L* + 1) cycles after 4,000 cycles with 32 and 38, each at least 39,660 Mb/s; prints ``FIGURE payload_mbps`` (the lowest of the three), and ``steady_start_ns`` and ``steady_end_ns`` of the first window, which the power runs read
     - finding 6; reassembly write before read; pairing across fragments (review row R1)
   * - ``virus``
     - all ports at full rate, payload 0xAAAA..., 0xAAAA..., 0x5555..., 0x5555... (0xAAAA... and 0x5555... in turn with ``+virus_order=alternate``), accepts 4 x ``CONTEXTS`` events ahead of the fragments, each one sent as soon as a context is free, minimum timeout
     - ``CTX_STATUS`` of every destination over a 4,096-cycle window: most live equal to ``CONTEXTS``, fewest at least ``CONTEXTS`` - 1; prints the window
     - findings 3 and S4
   * - ``lag``
     - link 1 starts ``CONTEXTS`` - 1 fragment times behind the others and falls behind by as much again in mid-run, all links at full rate, minimum timeout
     - every event complete, no timeout, no drop, no lost accept
     - finding 1
   * - ``lengths``
     - payloads of 0, 1, 2, 45, 95, 96, 97 and 4,095 words, with CRC errors and start flags inside fragments, then full rate at 45 words; then full rate at 32 and at 38 words, accepts up to 256 events ahead and fragments 8 cycles after their accept, ``TIMEOUT`` at its reset value; then, after a core reset, one event a destination with empty fragments from every source, so that every reassembly queue ends in the odd half of a row, followed by 45-word payloads
     - cut at 96 words with the cut flag and no CRC flag, ``CUT``, ``WORDS`` and ``CRC_ERRORS``; payload rate over 32 x 184 cycles at least 39,660 Mb/s; the same floor over four slot periods for each later window
     - findings 2 and S5; pairing across fragments (review row R1)
   * - ``mixed_lengths``
     - lengths of 38 to 45 payload words at random, of both parities, with the traffic of the fixed-length windows of ``lengths``, in eight sequences, each from a core reset at its own first event (0x0C0000 + 0x010000 x its number, 0 to 7), which draws its own lengths; run by ``make rate-mixed`` at ``CONTEXTS`` of the package and at 48, outside sign-off's list. ``+mixed_sequences``, ``+mixed_first_sequence``, ``+mixed_cycles`` and ``+mixed_window`` set the count, the first number (up to 255), the span and the window; ``make rate-mixed-survey`` runs all 256 sequences for 1,000,000 cycles each with no floor, and ``scripts/mixed_survey.py`` reads the logs into ``runs/mixed_lengths_survey.csv``
     - from 6,000 cycles after the traffic starts, the rate over every window of 100,000 consecutive cycles in a span of 200,000 at least 39,250 Mb/s, the floor for mixed lengths (specification, Operating range and Fragment limits); each sequence prints its rate over the span and its lowest over 10,000, 30,000, 60,000 and 100,000 cycles. ``+mixed_floor_mbps`` sets another floor, and ``make rate-mixed-bad`` holds it to 39,660 Mb/s, which it must fail, and gives the log reader copies of a log without its pass, with a failure, without a sequence, with a sequence twice and with a line that it cannot read, each of which it must fail
     - mixed lengths (review row R6)
   * - ``wrap``
     - first events 0x900000 and 0x100000 after core resets, 48 events from 0xFFFFE8 through the wrap, a fragment after its event timed out and one before its accept
     - events in accept order through the wrap; the late and the early fragment dropped as unmatched, the next events intact
     - finding 4; fragment ahead of its accept
   * - ``header_bits``
     - 24 events, each with one fragment header whose event-number bit 0 to 23 is flipped on the link, and two more events a destination that lose a fragment, so that a whole ring times out; then one event a destination at a time whose fragments come half a timeout after its accept, through a whole ring
     - only the flipped event loses that source (timed out), ``DROP_UNMATCHED`` and ``CRC_ERRORS`` count each flip, no context times out early, the sources go on normally
     - findings 5 and S1
   * - ``resets``
     - random inputs before the first reset, ending with every port busy; both resets together; core reset alone and register reset alone in traffic; both together in traffic; each reset in every core cycle of a register write; requests during and right after each reset; a core reset with ``test_mode`` high; an accept and link words in the first cycle after the ports open
     - closed ports during reset; the rest of a cut fragment counted in ``FRAMING``; an accept in reset ignored; a cut write done once or not at all, and the next one normal; a request waiting in core reset performed after it; ports open at the third edge when the synchronizer is bypassed
     - access in the first cycle after each reset
   * - ``errors``
     - single and double errors through ``INJECT`` in both buffers of every slice, a double error on a reassembly header, a fragment sent twice at every destination, at the head of the ring and again at place 0 of a ring that has wrapped while the event at the last place waits, CRC errors on empty, short and cut fragments, framing words, a full ring at one destination, an accept that reuses a live record index; at every destination, accepts stepped cycle by cycle across the close of the head; ``bist_mode`` toggled in traffic; accepts swept cycle by cycle across the release of the head of a full ring
     - corrected words and ``ECC_CORRECTED`` counting 2 for one row, uncorrectable words flagged with bit 6, ``HEADER_MISMATCH``, ``DROP_REPEAT``, ``CTX_LOST``, bit 57, ``STATUS`` unchanged by ``bist_mode``; every accept at a close taken and the live counts afterwards; accepts lost before the release and taken from it on, and the live count right afterwards
     - findings 12 and 13; trigger record write before lookup; accept meeting the close and the release of a context
   * - ``backpressure``
     - for each link and each destination in turn, that destination's serializer held while the link sends it five 62-word fragments; then random ``txP_ready`` on every port, 700-cycle stalls on each in turn, and one stall 800 cycles longer than the minimum timeout while events keep arriving
     - each link takes at least four whole fragments before it stops (two queues of 128 words, filled to 127 on the way); every event whole, no timeout, ``TX_STALL`` equal to the stalled cycles, ``STATUS`` stall bits
     - finding S2
   * - ``registers``
     - every register, 17 unlisted addresses, writes to read-only registers, a counter written while it counts, ``CTX_STATUS`` written with live contexts; on each link, a payload word swept cycle by cycle across a read of that slice's ``WORDS``
     - reset values, read-back, unlisted addresses read zero and change nothing, fewest and most fields; the four slices' ``WORDS`` agree in every trial of the sweep, which crosses the increment
     - counter write meeting an increment; ``CTX_STATUS`` write
   * - ``bist``
     - core reset with ``bist_mode`` high, link words and an accept during BIST, ``bist_mode`` dropped during BIST, then a functional reset and traffic
     - ``bist_done`` at exactly the edge that the specification gives from release 1.2 (Memory BIST, Closing step), and 5,120 to 5,320 cycles after the reset in release 1.1; ``bist_fail`` low, ``STATUS``, ``BIST_RESULT``, nothing taken in BIST, clean traffic after
     - finding 12
   * - ``review_cases``
     - at every destination: S1, event *e*'s header from one source reads *e* + 8 while *e*, *e* + 4 and *e* + 8 are live; a source that sends two events in the wrong order; S3, a source that stops after 22 words of a 60-word fragment until its event has timed out. Then, in four rounds, every source at every destination stops after 10 words of a fragment whose header is the first that the destination takes after an event of all four sources has left. Then, in two rounds at every destination, an event at an odd place of its ring that times out while all four sources are sending it 96-word fragments, with ``tx3`` held for 16 cycles between the rounds. Then S5, full rate at 45 words, and S2, a stall of ``tx0`` longer than the timeout
     - S1: *e* and *e* + 4 time out without that source, *e* + 8 carries the wrong fragment, one drop for order and one repeat; the older event of the wrong order times out; S3 and the rounds: the words written before the timeout with cut on the last, including one that waits for its partner in the reassembly buffer, one ``DROP_CLOSED``, the next event intact; the closes in fragments: each fragment a prefix of the words sent with last and cut on its last word, one ``DROP_CLOSED`` for each, ``TIMEOUTS``, the event behind it whole; S5 and S2 as in ``lengths`` and ``backpressure``
     - findings S1, S2, S3 and S5

Runs with timeouts set ``TIMEOUT`` to the specification's minimum,
2 x ``CONTEXTS`` x 192 / 64 (48 for 8 contexts, or 3,072 cycles), so that a
timeout costs little simulation time. The sizes of the runs follow
``CONTEXTS`` from ``evb_pkg``.

The ``virus`` run sends its payload words in pairs, 0xAAAA..., 0xAAAA...,
0x5555..., 0x5555... (``+virus_order=pairs``, the default). With
``+virus_order=alternate`` it sends 0xAAAA... and 0x5555... in turn and
changes nothing else, so that the supply drop of both orders can be
compared. The run still checks every word, and any other value fails.
Sign-off runs the default order only, and the other is run by hand as
``+test=virus +virus_order=alternate``.

The closes in fragments of ``review_cases`` rely on the age of a context,
which counts in ticks of 64 cycles, so a timeout falls only on a tick. The
four destinations start 400 cycles apart, which puts the tick at four
different points of their fragments, and the 16-cycle hold of ``tx3`` stops
every age and moves the second round's ticks against the slots. A temporary
probe in the context table showed that on the RTL each of the eight closes
meets a payload word of a fragment still under way, and the cut fragments
leave with 31 to 63 of their 97 words.

The accepts at a close in ``errors`` need an accept in the very cycle in
which its destination closes the head, and the script cannot see that
cycle. After a core reset the script uses only fixed waits, so it keeps
its phase against the 128-cycle slot pattern, and each trial lasts five
patterns (640 cycles). A trial sends the head's last fragment, an empty one,
at every destination at once, waits 0 to 15 or 112 to 127 cycles, and then
sends seven accepts a destination, the four destinations in turn, one accept
every 4 cycles. The seventh event of each destination becomes the head of
the next trial. Over the 32 trials the accepts reach the context table 4 to
227 cycles after the head's last fragment at destination 0, with every
cycle between taken, and 4 cycles later at each further destination. A
ring never holds more than eight contexts, so every accept is taken, in
whichever cycle the close falls, and the model writes the words without
knowing that cycle. A temporary probe showed that on the RTL the head
closes 28 cycles after its last fragment at every destination, and that
one accept a destination meets the close. The same probe with the whole
sweep shifted by 32, 64 and 96 cycles found the close 124, 92 and 60 cycles
after the fragment, and again one meeting a destination. Over the slot
pattern the close thus falls 28 to 155 cycles after the fragment, inside the
span of the accepts.

Readings taken
--------------

The specification leaves some points open. The bench and model take the
following readings, which the RTL must share.

* The last word of a fragment closed before its end carries the last flag as
  well as the cut flag, like the 96th word of a fragment cut by the parser.
* ``TRG_ACCEPTS`` counts every accept outside reset and BIST, also one that
  found no free context, and such an accept still writes the trigger record.
* A word with an uncorrectable error keeps the data that was read, so a double
  error from ``INJECT`` leaves data bits 0 and 1 flipped.
* Bits of a register that the interface does not list are not checked.
* The rule that the timing block stops within 8 cycles of ``trg_busy`` cannot
  hold in the ``virus`` run, because ``trg_busy`` rises at ``BUSY_RESERVE``
  free contexts and every context must be live. The bench there sends an
  accept whenever its destination has a free context, which the block must
  take.
* With a flipped event-number bit that matches a later live event, the
  events between the two at that destination also lose the source (dropped
  for order), not only the event that was matched.
* ``bist_mode`` is sampled while ``core_rst_n`` is low. The bench holds it
  for eight cycles after every core reset, so that the sample does not depend
  on the delay of the reset synchronizer.
* The ingress buffer writes each queue in pairs of words, so a word in the
  even place of its queue waits for the next one unless it ends its fragment.
  When a link stops in mid-fragment, that word is not written and is lost
  with the rest of the fragment if the context closes. A word that has
  reached the destination is counted by the context and is sent, even if it
  still waits there for its partner.

What is not checked exactly
---------------------------

Three rows of "Requests that meet" need two requests in one named cycle,
which the pins cannot place: a counter write meeting an increment, a
``CTX_STATUS`` write meeting a change of the live count, and a fragment header
meeting the timeout of its context. The accept that meets the release of a
context is swept over every cycle around the release, so one trial hits it,
but the bench cannot tell which one; it checks that the outcome changes once,
from lost to taken, and that the live count is right afterwards. The bench checks that a counter written
while it counts every cycle holds the written value plus the cycles after the
write, within the few cycles that the register port's crossing leaves open,
and that ``CTX_STATUS`` takes the live count of the write. The timeout row is
covered only by a fragment that is cut by its timeout.

A single error from ``INJECT`` flips data bit 0, so the decoders correct no
other of the 72 bits of a word in any run of ``evb_tb``. A bit flipped by
hand in an SRAM model needs a reference into the design, which sign-off does
not allow in its bench. A second bench of the project's own, ``ecc_tb``
(``make ecc``), places errors in every bit of both stores (below).

Memory BIST is checked in ``evb_tb`` on good memories only, because that
bench cannot place a fault in a macro from the pins: it checks the duration,
the result bits and the closed ports, not that a fault would be found. A
second bench of the project's own, ``bist_tb`` (``make bist``), does place
them (below). Some of the design cannot
be seen at the pins at all: every field of a slot header but the source,
which no destination reads, and the exact cycle in which a counter or a
synchronizer stage changes.

Mutant results
--------------

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in
the control logic, and a run that fails or hangs catches one. The bench must
catch 26 and 14 of them. The top's sign-off draws them over the whole block,
and the slice's own sign-off over the slice's RTL alone. The draw comes from
the text of each expression, so it stays the same while the RTL does, however
the bench changes.

Whole block
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught, release 1.1
     - caught, release 1.2
     - caught, release 1.6
     - bar
   * - all modules
     - 23 of 30
     - 26 of 30
     - 27 of 30
     - 26 of 30
     - 26
   * - control logic
     - 17 of 20
     - 18 of 20
     - 19 of 20
     - 18 of 20
     - 14

The release 1.1 figures are those of the top's full sign-off on the layouts
of release 1.1, with the accepts at a close in ``errors``. Release 1.2
changes the controller's RTL, so its sign-off draws from the patched text,
and its figures are those of the ECO top's sign-off (runs: Release 1.2 ECO).
Release 1.6 changes the reassembly buffer, the pair store and the ingress
buffer's connection to it, so its draw differs again; its figures are those
of sign-off's bench checks of the top on release 1.6's patched RTL. Its
survivors are 12, 22 and 25, as before, and three new ones that change
nothing at the pins. Mutants 29 and 90 stop the flush of a cut fragment's
waiting word, which no longer changes what leaves the block, because the
read engine takes that word from its staging register (design review, R5).
Mutant 100 enables a data macro on a write that masks its whole half; the
macro's bit mask still keeps that half as it was, so the mutant costs power
alone, and every run of the bench passes with it on release 1.5's RTL and
on release 1.6's.

Three survivors sat in paths that the runs reached only for some sources or
queues, and are caught since ``review_cases`` stops every source at every
destination and ``backpressure`` fills every ingress queue. A fourth moved
one counter's update by a core cycle, which no single read can place, and is
caught by comparing that counter across the four slices. A fifth, 93 of the
control draw, acts only on an accept in the very cycle in which destination 2
closes a context. ``errors`` placed that meeting at destination 0 alone, and
now steps accepts across the close at every destination.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 29
     - a fragment header from source 1, 2 or 3 marks source 0 as receiving at destination 3, and one from source 0 does not
     - ``review_cases``: source 0's waiting word is never written when its context closes, so the timed-out event never leaves
   * - 90
     - the close of a context never flushes the waiting word of source 1 at destination 3
     - ``review_cases``, the same way
   * - 31
     - slice 3's queue for destination 3 compares its count with 95 instead of 127 in a cycle without a write
     - ``backpressure``: with the queue at 127 words and a pair waiting, the pair is written over the oldest word, the link takes 320 words instead of 277, and the held destination sends nothing more
   * - 16
     - ``WORDS`` of slice 3 clocked on the falling edge, so it takes each increment half a cycle early
     - ``registers``: a read that meets the increment counts the word in slice 3 but not in the other slices
   * - 93 (control)
     - an accept taken in the cycle in which slice 2 closes a context counts as an open alone, so slice 2 keeps one live context too many
     - ``errors``: after the accepts at a close, ``CTX_STATUS2`` reads 1 live context where none is left

The remaining survivors change nothing at the pins, or nothing that the
documents fix, for these reasons.

* 1, the BIST address limit. The descending March elements stop at row 2
  instead of row 0. Rows 0 and 1 then keep the zeros of the element before,
  which the last element reads back, so fault-free macros still pass and
  ``bist_done`` only rises 16 cycles sooner (5,126 instead of 5,142 cycles
  after the reset). The specification fixes the number of accesses and their
  start, but not the read and compare pipeline behind the last access, so the
  bench could only require 5,142 by taking the figure from the RTL.
* 12, the slot-number field of a slot header. A destination reads only the
  kind and the source of a slot header, and slot headers are never stored or
  sent on, so no other bit of one reaches a pin.
* 22 and 25, lost resets of the second stage of the request synchronizer and
  of ``flight_keep_odd`` in the ingress buffer. Both are shift stages whose
  input is held at zero while the core reset acts, so they are clear within
  four clock edges of a reset that must last 16.
* 99 in the control draw, the even macro of slice 3's ingress store enabled
  on every write. A write of the odd word alone then also enables the even
  macro, but with every bit of its mask low and its read enable low, so the
  macro changes neither its contents nor its output.
* 104 in the control draw, the inverted memory enable in slice 1's BIST
  collar. The collar then neither accesses nor compares that slice's macros,
  which fault-free macro models cannot tell from a pass, and the bench cannot
  place a fault in a macro.

In release 1.1, ``bist_tb`` runs both BIST survivors against faults placed
in the SRAM models (see Memory BIST with placed faults): mutant 1 misses a
write to row 128 of slice 3's ingress-even macro that also lands in row 0,
which the RTL catches, and ``bist_tb`` sees it anyway, since it requires
``bist_done`` at exactly 5,142 edges. Mutant 104 misses every fault in slice 1's macros,
for example bit 3 of row 0 of the ingress-even macro stuck at 1. Both
benches are the project's own, so the sign-off mutant figures above do not
change.

Release 1.2 shows both mutants at the pins. We ran ``evb_tb``'s ``bist`` run
of release 1.2 in the simulator on release 1.1's RTL (commit 9f07a7d) with
the release 1.2 controller patch, once with each mutant as the project's sed
scripts place it. Mutant 1 raises ``bist_done`` after 5,143 cycles, where
the bench now requires the exact edge. Mutant 104 raises ``bist_fail`` on
good memories, because slice 1's collar compares nothing and the closing
step reports its six macros as failed. Sign-off draws its mutants from the text of the RTL,
which the ECO changes in the controller, so release 1.2 has a draw of its
own. In it, mutant 1 of the whole draw and mutant 104 of the control draw
are the same changes as in release 1.1, and sign-off's own bench now catches
both in its ``bist`` run: 27 of 30 of the whole draw and 19 of 20 of the
control draw, against 26 and 18 in release 1.1. The survivors left are
mutants 12, 22 and 25 of the whole draw and 99 of the control draw (runs:
Release 1.2 ECO).

Port slice
~~~~~~~~~~

The bench tests the slice where it stands in the top, so each mutant of the
slice's draw is in all four slices at once.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught now
     - bar
   * - all modules
     - 24 of 30
     - 27 of 30
     - 26
   * - control logic
     - 17 of 20
     - 17 of 20
     - 14

Three survivors were context-table terms that act only in a corner that no
run reached: a close that meets a payload word of a fragment still under way,
and a fragment taken by a context below the head of a ring that has wrapped.
The closes in fragments of ``review_cases`` and the repeat in a wrapped ring
of ``errors`` reach them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 18
     - bit 0 of the head is taken as 0 where a payload word is compared with the closing context, so at an odd place a word that meets the close is still written and its source stays active
     - ``review_cases``: the rest of the cut fragment goes into the reassembly queue, and the event behind it sends those words as its own
   * - 19
     - a payload word that meets the close of its context is counted in ``DROP_CLOSED`` both in that cycle and again later
     - ``review_cases``: ``DROP_CLOSED`` of slice 0 reads 10 after eight cut fragments
   * - 22
     - a context at place 0 stays open to the source of a fragment that it has taken, when the ring has wrapped and an older context is live
     - ``errors``: the second copy of the repeated fragment is taken too, and the next event at that destination sends it in place of its own fragment

No run that the documents allow can tell the three that remain apart at the
pins.

* 2, the correction of data bit 6 in the decoder of the reassembly buffer's
  even word. Only a single error in that bit reaches this column, and the
  decoder's flag and ``ECC_CORRECTED`` come from the weight of the syndrome,
  which the mutant leaves alone. A single error from ``INJECT`` flips data
  bit 0 only, and sign-off forbids the bench to reach into the design, for
  example to flip a bit in the SRAM model, so no run can place the error.
  ``ecc_tb`` places it and catches the mutant (see ECC errors placed in the
  SRAMs).
* 11, the collar's read stage without reset. It is a two-stage shift register
  whose input, the collar's registered read command, is cleared by the reset,
  so it is clear within two clock edges of a reset that must last 16.
* 12, the odd SRAM of the reassembly buffer with its read enable high during
  a write. The SRAM then shows the written word at its output from the cycle
  after the write. The DOUT register takes a read's word in the cycle right
  after the read, before any later write can show, and the buffer uses each
  word only at its fixed distance from the read, so no word that leaves the
  buffer changes. Sign-off sets aside reads that no output uses, but did not
  reach that verdict for this one.

The three survivors of the control draw cannot be seen at the pins either.
Sign-off's proofs run on the slice alone, with its inputs from the top
free, and did not rule them out. Its mutant check of the slice on the same
working tree as above gave the figures in the table again.

* 93, the context table's accept taken while the ports are closed
  (``~ports_closed`` held at 1 in ``open_taken``). In the top, an open
  reaches a slice only from an accept outside BIST, and ``bist_en`` changes
  only while the core reset is asserted. Outside BIST the slice's
  ``ports_closed`` is high only in reset and in the first cycle after it,
  while an accept needs three edges after the reset (the trigger input
  register, the open register and the table's open register) to reach
  ``open_taken``. The two are never high together in the top.
* 98, the reassembly store enabled in every cycle (``accepted_write |
  flush_write`` held at 1 in ``mem_enable``). Writes keep their enables,
  masks and data, so the stored words are the same. Each idle cycle becomes
  a read of the row last addressed and reloads the DOUT registers, but a
  read's own word reaches the DOUT register at the edge after the read,
  before the next access changes the macro's output, and the buffer takes
  each word and counts its ECC flags only at that fixed distance from its
  read. In BIST the macros take the BIST port. The mutant only costs power.
  Like 12, it changes nothing but reads that no output uses, which sign-off
  sets aside, but sign-off did not reach that verdict for it.
* 102, bit 7 of the emitter's ``load_remaining`` held at 0 where it is
  loaded or counted down for a payload word. It holds the words left of one
  source's fragment, at most 97 (the header and the 96 payload words that
  the parser keeps), and it is never counted down below 1, so bit 7 (128)
  is never set. The context table's 8-bit word counts rest on the same
  bound (specification, Contexts).


Memory BIST with placed faults
------------------------------

``bist_tb`` runs the BIST procedure of the specification on the RTL and on
the routed top with the routed slice inside it, with the kit's SRAM and cell
models, at the functional clock and without delays. In release 1.1 it requires
``bist_done`` to rise exactly 5,142 ``core_clk`` edges after the release of
``core_rst_n``: 2 in the synchronizer, 3 at the start, 5,120 accesses, 16 of
drain and 1 for the result register. It reaches into the SRAM models and
places one fault a run. Every case below must set ``bist_fail`` and exactly
its macro's bit of ``BIST_RESULT``, on both designs, and a clean run must
pass.

.. list-table::
   :header-rows: 1

   * - faults
     - macros
   * - stuck bits at rows 0, 1 and 255, at 0 and at 1 (27 cases)
     - a 256x64 and a 256x32 of every slice (together all six macro
       places), and the record SRAM
   * - two rows aliased (5 and 200, 254 and 255, 0 and 128)
     - three macros
   * - a write that also lands in another row (128 to 0, 129 to 1)
     - two macros
   * - a stuck bit at row 0 behind slice 1's collar held off
     - slice 1's ingress even

In release 1.1 the last case is not caught: the controller ORs the collars'
fail bits, so a collar that made no compares reads as a pass. It stands in
``signoff/pending`` as a listed miss, and closing it needs each collar to
report that it compared, which is an RTL change. The record is in runs
(Memory BIST on the final netlist).

Release 1.2
~~~~~~~~~~~

Release 1.2 closes that miss with the closing step of the controller
(specification, Memory BIST, Closing step). Its bench, case table, sign-off
bench and open items are patches of release 1.1's files in ``eco/``, applied
together with the controller patch, so release 1.1 still builds and is
judged with its own files. In release 1.2 ``bist_tb`` requires
``bist_done`` at the edge that the specification gives. With the collar held
off (``+collar_off``) it expects exactly the six bits of that slice in
``BIST_RESULT``, and no others. A mutant can also leave a collar without
compares, which the bench does not force. ``+dead_collar=N`` names such a
slice, and the bench then expects its six bits as well, so that a run that
finds them counts as caught. The two rows of ``signoff/pending`` for the held-off
collar are removed, so that case must now be caught on its own.

Mutant 104 inverts the memory enable of slice 1's collar, which then
compares nothing, so BIST flags that slice even on good memories. Its
three rows are therefore caught with ``+dead_collar=1``: a fault-free run,
the stuck bit in slice 1 that it used to miss, and a stuck bit in slice 0.
Mutant 1 still misses its shadow write and keeps its row. All of them run
in ``make bist-misses``, as before.

We ran every row of the release 1.2 case table under the verdict rules of
``make bist``, in the simulator, on release 1.1's RTL (commit 9f07a7d) with
the release 1.2 patches applied. Every run ended as its row expects:

.. list-table::
   :header-rows: 1

   * - design
     - cases
     - expected
     - ``bist_done`` edge
     - ``BIST_RESULT``
     - verdict
   * - RTL
     - ``clean``
     - pass
     - 5,159
     - 0x80000000
     - passed
   * - RTL
     - 32 placed faults, stuck, aliased and shadowed
     - caught
     - 5,159
     - the faulty macro's bit alone
     - caught
   * - RTL
     - ``s1_collar_held_off``
     - caught
     - 5,159
     - 0x80000fc0
     - caught
   * - mutant 1
     - ``mutant_1_shadow``
     - missed
     - 5,143
     - 0x80000000
     - missed
   * - mutant 104
     - ``mutant_104_clean``, ``mutant_104_stuck``
     - caught
     - 5,159
     - 0x80000fc0
     - caught
   * - mutant 104
     - ``mutant_104_slice0``
     - caught
     - 5,159
     - 0x80000fc2
     - caught

The same table ran on the routed netlists of release 1.2 (the ECO's top
with the released slice inside it, ``make eco-bist`` on the layout of
``make eco-evb``), where every run also ended as its row expects: the clean
run passed at edge 5,159, each of the 32 placed faults was caught with its
own macro's bit alone, and the held-off collar read 0x80000fc0. The release
run of release 1.2 repeated it (runs: Release run).

To see that the new check fails, we ran the release 1.2 bench and case
table on release 1.1's RTL. ``s1_collar_held_off`` then ends with
``BENCH FAIL fault missed: bist_fail 0, BIST_RESULT 80000000``, beside
``bist_done`` at edge 5,142 instead of 5,159, and its verdict is wrong. ``clean`` fails on
the edge alone there. On the patched RTL without the mutant,
``+dead_collar=1`` ends with the same ``fault missed`` line, because slice
1's collar works, and ``+dead_collar=7`` is refused before the run starts.
``evb_tb``'s ``bist`` run of release 1.2 fails on release 1.1's RTL with
``bist_done after 5142 cycles, expected 5159``, and passes on the patched RTL
in the simulator and in Verilator 5.046, as do its other eleven runs in the
simulator.

The Python reference model has no BIST. It writes no BIST case and reads
neither ``STATUS`` nor ``BIST_RESULT``, so it needs no patch.

ECC errors placed in the SRAMs
------------------------------

Both buffers keep each 72-bit word with 8 check bits of an (80,72) SEC-DED
code (specification, ECC). A row of a store holds an even and an odd word.

.. list-table::
   :header-rows: 1

   * - bits of a stored word
     - macro
     - bits in the macro, even word and odd word
   * - data [63:0]
     - a 256x64 for each half
     - [63:0] and [63:0]
   * - check bits [7:0]
     - the 256x32
     - [7:0] and [23:16]
   * - flags [7:0]
     - the 256x32
     - [15:8] and [31:24]

``INJECT`` reaches data bits 0 and 1 only. ``ecc_tb`` (``make ecc``) places
errors in all 80 bits of a stored word by flipping them in the kit's SRAM
models, on the RTL and on the routed top with the routed slice in it, with
the kit's SRAM and cell models, at the functional clock and without delays.

An error is tied to the data of one stored word, which is unique in this
traffic. At each falling edge of ``core_clk`` the bench looks at the write
pins of every store's macros. The first write of that data into either data
macro of the chosen store gives the row and the half, and at the next falling
edge, after the write, the bench flips the chosen bits of that row, in the
data macro of that half and in the 256x32. The word is then read as in
normal operation.

After a core reset the bench sends five events, one at a time, each with an
81-word fragment from every source. A fragment stores 82 words, so every
queue position keeps its parity from one event to the next, and bit *i* in
payload word *i* of one fragment and in word *i* + 1 of another lands in both
halves.

.. list-table::
   :header-rows: 1

   * - event
     - errors
     - stores
   * - 1 to 4, one at each destination *d*
     - single: bit *i* (0 to 79) in payload word *i* of the first fragment of a pair and in word *i* + 1 of the second
     - slice *d*'s reassembly store (sources *d* + 1 and *d* + 2), and the ingress stores of sources *d* + 3 and *d*
   * - 5, at destination 1
     - double: two data bits in an even and in an odd word, and a data bit with check bit 3 or 7
     - slice 1's reassembly store (source 2) and slice 3's ingress store

This places 1,280 single errors, every bit of both halves of both stores in
all four slices, and six double errors. The bench requires:

* every word on ``tx`` as it was sent for a single error, and for a double
  error the data as read, with flag bit 6 set, and the event trailer's CRC
  over the words as they left;
* after each event, ``ECC_CORRECTED`` and ``ECC_FAILED`` of every slice, one
  count for each word with an error in a store of that slice (the source's
  slice for the ingress store, the destination's for the reassembly store);
* at the end, every counter of every slice but ``RX_STALL``;
* every planned error placed, and each bit of both halves of both stores of
  every slice hit by a single error.

A run passes when the bench prints ``ECC check passed`` and the simulator
exits with 0. ``+bit_step=N`` places only every Nth bit, for a quick look by
hand, and then drops the last requirement.

``make ecc-bad`` builds mutant 2 of the slice's draw from the RTL with
``tests/cases/ecc/mutant_2.sed``, which drops the correction of data bit 6 in
the even decoder of every slice's reassembly buffer, and requires the bench
to fail at a word that carried that error. The bench is the project's own,
so the slice's sign-off figure above stays as it is.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL
     - passed: 1,280 single and 6 double errors, 1,650 words on ``tx``
   * - routed netlists of release 1.0 (clean build of commit 0e78c4e) and of
       release 1.1 (its clean-checkout ``make signoff``)
     - passed, the same
   * - mutant 2 (``make ecc-bad``)
     - failed as required: data bit 6 uncorrected in an even word of the
       reassembly store at all four destinations, and the CRC of each of
       those events

The record is in runs (ECC errors placed in simulation). The bench checks no
timing, no errors in the trigger record, which has no code, and no more than
two errors in a word.

Model and case files
--------------------

``python3 model/evb_model.py cases`` writes the case files from the model and
``CONTEXTS`` in ``rtl/evb_pkg.sv``. They must be written again whenever
``CONTEXTS`` or the model changes; a case written for another ``CONTEXTS``
fails at its first line. The bench runs a script's links in parallel with its
later steps, so an event that the model has already emitted may still hold
its context in the design. The model therefore refuses a script in which an
accept could find no free context, unless the case means it to. Only the
accepts at a close count contexts as free without waiting for the words on
``tx``: their trials are fixed waits long enough for every event to leave,
and a wait too short would show as a lost accept. ``python3 -m pytest tests`` runs the model's own
tests, one of which checks that the committed case files are the model's
current output. ``python3 model/evb_model.py show NAME`` prints the words
expected on each port and the counters of one case.
