Europa-EVB event builder: specification
=======================================

The event builder sits between the four front-end link receivers and the four
serializer groups of the detector data concentrator. Each link delivers event
fragments. A fragment is parsed and CRC-checked in its port slice and queued by
destination. A rotating 4x4 shifter in the top level moves 32-cycle slots
between the slices, so that in slot *t* source *s* sends to destination
(*s* + *t*) mod 4. Each destination collects the four fragments of an event in
its reassembly buffer, matched by event number in its event-context table, and
emits the built event with a header from the trigger record and a CRC-32
trailer. Event *e* is built by destination *e* mod 4, and its context is opened
when its trigger accept arrives.

The block is ``evb_top`` (sign-off name ``evb``) in IHP SG13G2. It holds four
copies of the port slice ``evb_slice`` (sign-off name ``slice``), hardened once,
and a hub with the shifter, slot sequencer, trigger record, counters, register
port and BIST controller. Pins and registers are in the interface description
(Europa-EVB interface). This page gives the behaviour, the formats and the
physical plan.

Operating range
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``core_clk``
     - 160 MHz (6.25 ns) in functional and BIST modes, 25 MHz in scan shift
   * - register clock ``reg_clk``
     - 40 MHz (25 ns), asynchronous to ``core_clk``; 25 MHz in scan shift
   * - supply and temperature
     - 1.08 V to 1.32 V, -40 C to 125 C; setup at 1.08 V and 125 C, hold at both ends
   * - throughput
     - 31 payload words in every 32 cycles at each destination, 39,680 Mb/s in all
   * - full-rate fragments
     - any fixed length from 30 to 45 payload words, whatever lengths came before (shorter fragments are limited by the link)
   * - mixed lengths
     - with lengths of 38 to 45 payload words at random, about 39,534 Mb/s on average and at least 39,250 Mb/s over any 100,000 cycles (625 us), as measured (see Fragment limits)
   * - contexts per destination
     - ``CONTEXTS`` in ``evb_pkg`` (8; 8 to 48 allowed)

Words
-----

Every word inside the block is 72 bits, ``data[63:0]`` and ``flags[7:0]``, and
travels as ``{flags, data}``.

.. list-table::
   :header-rows: 1

   * - flags bits
     - meaning
   * - [2:0]
     - kind: 0 idle, 1 slot header, 2 fragment header, 3 payload, 4 event header, 5 event trailer
   * - [3]
     - last word of a fragment (on the header of a fragment without payload)
   * - [4]
     - CRC error, on the last word of a fragment
   * - [5]
     - cut, on the last word of a fragment that was cut
   * - [6]
     - an uncorrectable ECC error was found in this word
   * - [7]
     - zero

An idle word is all zeros.

Fragments on the link
~~~~~~~~~~~~~~~~~~~~~

A fragment is a header, *L* payload words and a trailer. The header is the
word with ``rx_flags[0]`` high; its ``data[23:0]`` is the event number and
``data[35:24]`` is *L* (0 to 4,095). ``data[63:36]`` is carried along. The
trailer's ``data[31:0]`` holds the CRC-32 of the fragment. The other link flag
bits are ignored.

The CRC is the IEEE 802.3 CRC-32 (reflected, initial value and final XOR
0xFFFFFFFF) over the header and payload words, each word taken as eight bytes
with ``data[7:0]`` first. It equals ``zlib.crc32`` over the little-endian byte
string of those words.

Outside a fragment the parser waits for a header. A word without the start
flag there is discarded and counted in ``FRAMING``. Inside a fragment the words
are counted by *L*, whatever their flags.

Stored fragments
~~~~~~~~~~~~~~~~

The parser stores the header (kind 2, data as received) and at most
``CUT_WORDS`` (96) payload words (kind 3). The last stored word carries the
last flag. When *L* is 96 or less, it also carries the CRC result. When *L* is
over 96, the parser stores the first 96 payload words, marks the 96th with last
and cut, discards the rest, and still checks the CRC against the trailer: a
mismatch then counts in ``CRC_ERRORS`` but no stored word carries it. A cut
fragment counts in ``CUT``. From the 98th payload word to the last, the link
is never held. The 97th can still wait a cycle, because ``rx_ready`` is
decided two cycles ahead, and the trailer waits like any other link word,
as do words discarded as framing errors.

The destination is ``event[1:0]`` of the header.

Slot headers
~~~~~~~~~~~~

A slot header (kind 1) carries the source in ``data[1:0]``, the destination in
``data[3:2]``, the slot number *t* = (*d* - *s*) mod 4 in ``data[5:4]`` and the
word count, 0 to 31, in ``data[10:6]``. The other data bits are zero.

Built events
~~~~~~~~~~~~

A built event on ``tx`` is an event header, the stored fragments of sources 0
to 3 that belong to it, in source order, each as stored (header first), and an
event trailer.

.. list-table::
   :header-rows: 1

   * - event header bits (kind 4)
     - meaning
   * - [23:0]
     - event number
   * - [35:24]
     - bunch-crossing ID from the trigger record
   * - [43:36]
     - trigger type from the trigger record
   * - [47:44]
     - missing-source mask: bit *s* is set when source *s* sent no fragment
   * - [51:48]
     - CRC-error mask, one bit a source
   * - [55:52]
     - cut mask: bit *s* is set when source *s*'s fragment was cut by the parser or closed before its end
   * - [56]
     - emitted because the context timed out
   * - [57]
     - the trigger record at ``event[7:0]`` holds another event number
   * - [63:58]
     - zero

The event trailer (kind 5) holds in ``data[31:0]`` the CRC-32 (as above) over
the data of every word of the event from the event header to the last fragment
word, and in ``data[47:32]`` the number of those words. ``data[63:48]`` is zero.

Flow through a slice
--------------------

Ingress
~~~~~~~

The parser takes one link word a cycle. It frames fragments, checks the CRC at
64 bits a cycle and passes the stored words to the ingress buffer. The ingress
buffer keeps one queue of 128 words for each destination in its 512 words (two
256x64 macros hold the even and odd word of a row, one 256x32 macro holds the
check bits and flags of both). Writes are staged in pairs, and a lone word at
the end of a fragment is written alone with the bit mask. ``rx_ready`` falls
when the queue of the fragment's destination is full or the write stage is
busy.

Slots and the shifter
~~~~~~~~~~~~~~~~~~~~~

The slot sequencer in the top counts 32-cycle slots. It sends every slice a
one-cycle ``slot_sync`` with the slot's destination ``slot_dest`` = (*s* + *t*)
mod 4, ``SLOT_LEAD`` (12) cycles before the slot header is due in the slice's
slot register ``shf_out_word``. All four slices send their headers in the same
cycle.

A slot from source *s* to destination *d* carries a slot header and *n* words
of queue *d*, with *n* = min(31, words queued for *d*, ``credit_in`` field
*d*), then idle words to the end of the 32 cycles. Fragments travel inline, so
a slot may end inside a fragment and carry the start of the next.

The shifter registers each source at the hub centre, selects the source for
each destination with a 4:1 rotation mux, and registers the result. All 16
paths have the same latency, counted from the slot register in slice *s*
(cycle 0): top input register (1), rotation mux and output register (2), input
register at slice *d* (3), ECC encode and pair staging (4), write of the odd
word of a pair (5) and of the even word (6). No stage may be added.

Credit
~~~~~~

Credit is counted in words. Each slice drives in ``credit_out`` field *s* the
free words of its queue for source *s*: 128 less the words stored and the words
accepted and not yet written. The top passes destination *d*'s field *s* to
slice *s*'s ``credit_in`` field *d* through one register. A source sends to a
given destination once every 128 cycles, so the credit it reads already counts
every word that it sent before. A full queue therefore gives an empty slot,
never a lost word.

Contexts
~~~~~~~~

Each destination keeps ``CONTEXTS`` contexts in a ring. An accept for event *e*
is sent by the top to destination *e* mod 4 as ``ctx_open``, and opens the next
context of the ring, holding the event number and the time of the accept. When
no context is free the accept is counted in ``CTX_LOST`` and the event is lost.
A context lives from its accept until its event is selected for emission,
whatever the buffers hold.

A fragment header that arrives in a slot from source *s* is compared with the
event number of every live, open context. It is accepted when it matches a
context that

* has no fragment from source *s* yet, and
* was opened after the context of the last fragment accepted from source *s*,
  if that context is still live.

Otherwise it is dropped before any of its words is written, and counted as
unmatched (no open context has the number), repeated (the matching context has
source *s* already) or out of order (the matching context is older than the last
one accepted from source *s*). Source *s*'s queue therefore holds fragments in
exactly the order in which their events will be emitted. A corrupt event
number that matches a later live event costs that fragment's own event and
the events between the two at that destination their fragment from this
source (dropped as out of order), and never blocks the source.

The words of an accepted fragment are written to the reassembly queue of
source *s*, and the context counts them and records the arrival of the last
word and its CRC and cut flags. A count of 8 bits for each source is enough,
since a stored fragment holds at most 97 words. When two live contexts carry
the same event number, the older one that can take the fragment takes it. A
dropped fragment is counted under the first cause that applies, in the order
closed, unmatched, repeated, out of order.

Emission
~~~~~~~~

The emitter waits for the oldest live context. It takes it when all four
fragments have arrived complete, or when the context's age reaches
``TIMEOUT``. The age counts ticks of one 64-cycle counter that every context
shares, from the tick in which the accept arrived, so a context times out
between (``TIMEOUT`` - 1) x 64 and ``TIMEOUT`` x 64 running cycles after its
accept. The counter stops in every slice while any ``tx`` port has
``tx_valid`` high and ``tx_ready`` low (``cfg_age_hold``), and those cycles do
not count, so that a stalled serializer delays events but never times them
out. ``TIMEOUT`` must be at least 2 x ``CONTEXTS`` x 192 / 64 (48 for 8
contexts), enough to emit a full set of contexts with 45-word fragments twice
over, and at most 0xFFF0, because the age is kept modulo 65,536 ticks.

The register port holds ``TIMEOUT`` between 48 and 0xFFF0 whatever
``CONTEXTS`` (Europa-EVB interface, Registers). With more than 8 contexts
the minimum above is higher than 48 (288 with 48 contexts), and software
must keep to it itself. Below the minimum a context can time out before its
four fragments can have arrived at full rate, so events leave incomplete and
their late fragments are dropped as unmatched. Above 0xFFF0 the age would
stay at or over the timeout for fewer than 16 ticks before the 16-bit age
wraps. At 0xFFFF that is one tick of 64 cycles, shorter than the 186 cycles
of one event with 45-word fragments, and a head that is not taken within it
would wait another 65,536 ticks (about 26 ms) while its destination emits
nothing.

On taking a context, the emitter closes it: from that cycle no fragment header
matches it, and further words of a fragment of it that is still arriving are
dropped until that source's next fragment header, and the fragment counts once
in ``DROP_CLOSED``. The context is freed at the same time, so a new accept can
use it while the event is still being sent. The emitter then requests the
trigger record at ``event[7:0]``, sends the event header, and for each source in
turn sends exactly the words that the context counted: the header and all its
payload words for a complete fragment; for a fragment closed before its end,
the words written so far, with the cut flag set on the last of them. A source
without a fragment sends nothing and sets its bit in the missing mask. If the
header read from a queue does not carry the context's event number (an
uncorrectable ECC error can cause this), it is still sent and consumed and
counted in ``HEADER_MISMATCH``. The trailer follows the last fragment word.

Events therefore leave each destination in the order in which their accepts
arrived, never by comparing event numbers, and the 24-bit event number may wrap
freely.

An event that times out but is complete when it is taken leaves as a
complete event. Bit 56 of its header, and ``TIMEOUTS``, mark only events that
leave incomplete after their timeout. Every built event counts in ``EVENTS``.

Reassembly buffer
~~~~~~~~~~~~~~~~~

The reassembly buffer of a destination keeps one queue of 128 words for each
source in 256 rows of two words, built like the ingress buffer from two
256x64 macros and one 256x32 macro. A word's position in its queue gives its
row and half. An accepted word at an even position waits in its source's
staging register for the odd word after it, also when that odd word is the
first word of the source's next fragment, and the two are written as one row.
Only a fragment cut by a close has its waiting word written alone.

In the cycles that writes leave free, a read engine serves the emitter's
commands in order and reads each row once. When a row is read for its even
word and the odd half already holds the first word of the source's next
fragment, that word is kept in the source's kept-word register until the
next fragment is read. A fragment's last word that still waits in the
staging register is taken from there, so the pairing never delays the end
of a fragment. Such a word travels through the four-cycle read pipeline
with the reads ahead of it, and in the cycle before it lands it takes the
place of the corrected even word in the store's correction register, so it
joins the output queue as an even word read alone. Until then the staging
register keeps it, and an even word of the same source that arrives in
those cycles is written alone.

Every row write and every row read therefore carries two words, apart from
the words around a close, the first word of a fragment that starts at an odd
position (read alone when it was not kept), and a last word taken from the
staging register, which uses no port cycle. For example, four 46-word
fragments arrive in the 190 cycles of one event and use the port in 184 of
them. Four fragments of 33 words arrive in 136 cycles, and a source's
fragments alternate between starting at an even and an odd position, so two
of them take 33 row writes and 33 row reads, and an event takes 132 port
cycles.

Fragment limits
~~~~~~~~~~~~~~~

A reassembly queue holds 128 words, and source 3's queue must take its next
fragment while the current event is emitted. Full rate is therefore specified
for fragments of up to 45 payload words, and the parser cuts fragments after
96 payload words, which is the longest fragment that a queue can take with
room to spare.

Full rate also needs fragments of at least 30 payload words. A fragment of *L*
payload words takes *L* + 2 link cycles for its *L* + 1 stored words, so a
source delivers 31 stored words in 32 cycles only from *L* = 30 on. Shorter
fragments arrive at the link's rate of (*L* + 1) / (*L* + 2) words a cycle.

Full rate is derived for one length at a time. When the lengths vary from
fragment to fragment, the four fragments of an event differ, so one
source's queue at a destination can fill while another runs short, and a
slot then carries fewer than 31 words, cut by the destination's credit or
by the words queued at the source. The links are then held back, and
nothing is lost.

With lengths of 38 to 45 payload words drawn at random, each fragment's
length on its own, the block carries about 39,534 Mb/s on average and at
least 39,250 Mb/s over any 100,000 cycles (625 us), from 6,000 cycles after
the traffic starts. Shorter windows dip further, to 38,478 Mb/s over
10,000 cycles. The rate counts the fragment words, headers and payload,
that leave on the four ``tx`` ports, and the traffic is that of the
full-rate figures: every link offers a word in every cycle, every
serializer is ready, accepts come up to 256 events ahead of the links as
far as ``trg_busy`` allows, at least 4 cycles apart, and each fragment's
header comes at least 8 cycles after its accept.

These figures are measured, not derived. They come from 256 sequences of
random lengths, 1,000,000 cycles each, at ``CONTEXTS`` of 8 and of 48,
which give the same rates (runs: Mixed lengths over many sequences). The
lowest rate over 100,000 cycles in them is 39,326.8 Mb/s, so the floor
leaves 76 Mb/s in hand, and over each sequence's whole 1,000,000 cycles the
rate lies between 39,503.0 and 39,562.3 Mb/s. Traffic that runs longer than
a sequence of the survey is not covered by it. The ``mixed_lengths`` run of
the testbench draws eight of these sequences and holds every window of
100,000 cycles in each to the floor.

Trigger record
~~~~~~~~~~~~~~

The top registers the trigger bus, writes ``{4'b0, type, bcid, event}`` into
the 256x48 record at ``event[7:0]``, and sends the open to the destination.
Lookups from the four emitters go through the same macro port; an accept write
goes first. With at most 4 x 48 live events, a record is never overwritten
while its event is live unless accepts were lost.

ECC
~~~

Both buffers protect each stored word (64 data bits and 8 flag bits) with an
(80,72) SEC-DED Hsiao code. A single error is corrected on read and counted in
``ECC_CORRECTED``; a double error is counted in ``ECC_FAILED``, and the word
goes on with flag bit 6 set. Each word counts once, so two corrections in one
row count two.

The ``INJECT`` register arms a slice to corrupt the next row that it writes
into the chosen buffer: a single error flips data bit 0 of each word of the row,
a double error flips data bits 0 and 1 of the even word. Only the words that
the row writes are flipped, so a double error spent on a row that writes only
its odd word corrupts nothing.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. With ``test_mode`` high both synchronizers
are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - ports while it acts
     - minimum length
   * - ``core_rst_n``
     - every core-domain register: queues, contexts, counters, ``TIMEOUT``,
       BIST state and results; samples ``bist_mode``
     - ``rx_ready`` and ``tx_valid`` low, ``trg_busy`` high, accepts ignored,
       ``reg_ack`` withheld
     - 16 ``core_clk`` cycles and 4 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - the register-clock side of the register port
     - ``reg_ack`` low, ``reg_rdata`` zero
     - 4 ``reg_clk`` cycles and 8 ``core_clk`` cycles

Either reset can act alone. During core reset a register request waits and is
performed once the core is out of reset. A transfer cut by ``reg_rst_n`` is
performed once or not at all, and the next request after the reset is
performed normally. After core reset the ports open within 4 cycles of the
release; an accept or link word in the first cycle after that is taken.

Memory BIST
-----------

``bist_mode`` is sampled only while ``core_rst_n`` is low, and the sampled bit
drives every macro's ``A_BIST_EN``. BIST is left only through a core reset with
``bist_mode`` low, because the macros allow no access in the cycle before or
after ``A_BIST_EN`` changes. In BIST the ports accept nothing.

The BIST controller runs March C- over all 25 macros in parallel at 160 MHz,
once with a solid background and once with a checkerboard, starting 4 cycles
after the reset is released: up (w0); up (r0, w1); up (r1, w0); down (r0, w1);
down (r1, w0); up (r0). Each slice's collar compares the read data of its six
macros with the background and keeps a sticky fail bit for each. When the run
ends, ``bist_done`` rises and ``bist_fail`` shows whether any macro failed.
Both stay until the next core reset.

Closing step
~~~~~~~~~~~~

From release 1.2 the controller ends the run with a closing step, which makes
a collar that compared nothing read as failed. After the March (both
backgrounds) and its 16-cycle drain, the fail bits of all 25 macros are held
as the March's result. The controller then makes one more read of row 0xFF,
the last row of the last element, and expects the inverse of what that row
holds. Every macro whose collar compares must fail this read. After a second
drain of 16 cycles, every fail bit that did not rise on the closing read is
set. A working collar therefore reports exactly the March's result, and a
collar that made no compares reports all six macros of its slice as failed.
The trigger record's compare, which sits in the controller (bit 24), is
closed the same way. The closing read writes nothing, so the macros hold the
same data after BIST as without the step.

Release 1.1 has no closing step. There a collar that makes no compares, for
example one whose ``macro_bist_men`` is held low, leaves its six bits at 0,
and the run reads as a pass.

``bist_done`` rises at a fixed ``core_clk`` edge, counted from the release of
``core_rst_n``:

.. list-table::
   :header-rows: 1

   * - step
     - ``core_clk`` edges
   * - reset synchronizer
     - 2
   * - start count
     - 3
   * - March C- (10 accesses a row, 256 rows, two backgrounds)
     - 5,120
   * - drain
     - 16
   * - closing read
     - 1
   * - second drain
     - 16
   * - result register
     - 1
   * - ``bist_done`` rises at edge
     - 5,159

Release 1.1 has neither the closing read nor the second drain, so its
``bist_done`` rises at edge 5,142. The memory BIST bench saw exactly these
edges in the simulator: 5,159 on release 1.1's RTL (frozen at commit
ec0822e) with the release 1.2 controller patch applied, and 5,142 on the
RTL alone.

In release 1.2 the results read as in the table below. ``STATUS[2:0]`` holds
``bist_fail``, ``bist_done`` and the sampled ``bist_mode``, and
``BIST_RESULT`` holds ``bist_done`` in bit 31 above the 25 fail bits. The
edges were read in the simulator on the same patched RTL.

.. list-table::
   :header-rows: 1

   * - edges after the release
     - ``BIST_RESULT[24:0]``
     - ``BIST_RESULT[31]``
     - ``STATUS[2:0]``
     - ``bist_fail`` pin
   * - up to 5,141 (March and first drain)
     - live, each collar's sticky bits one cycle late and the record's own sticky bit
     - 0
     - 001
     - 0
   * - 5,142 to 5,157 (closing read and second drain)
     - held at the March's result
     - 0
     - 001
     - 0
   * - 5,158
     - final result
     - 0
     - 001
     - 0
   * - from 5,159 (``bist_done``) to the next core reset
     - final result
     - 1
     - 011 if every bit is 0, else 111
     - OR of the 25 final bits, rising together with ``bist_done``

In release 1.1 the fail bits follow the collars live throughout the run,
and ``STATUS`` and the pins read as above with ``bist_done`` at edge 5,142.

A held-off collar reads as all six bits of its slice failed, whatever its
macros hold. With slice 1's ``macro_bist_men`` forced low, the memory BIST
bench read ``BIST_RESULT`` 0x80000fc0, ``STATUS[2]`` 1 and ``bist_fail`` 1
on the patched RTL (same run). Release 1.1 reads the same case as
0x80000000 with ``bist_fail`` 0. A fault behind a working collar in another
slice adds its own bit.

We chose the closing step over the other known form, in which each collar's
fail bits read as failed until that collar has made its first compare. That
form changes no pin of the slice, but it does change the slice, and the
slice is one hardened block placed four times. All four copies would change,
the slice level would be implemented and signed off again, and the top's
views and GDS would be merged again on it. The closing step changes one
level, the top, and no pins. It adds 2 flip-flops to the controller
(``closing`` and ``record_rose``) and changes the next-state logic of a few
of its registers: ``state``, ``record_fail``, ``slice_fail_seen`` and
``bist_data``.

Test
----

Full scan with 20 chains: four in each slice, three in the top's core domain
and one on ``reg_clk``, shifted at 25 MHz. Clock gates are ``sg13g2_slgcp_1``
behind the ``evb_clock_gate`` wrapper, with the test enable on ``scan_en``.

.. include:: spec_timing.rst

.. include:: spec_physical.rst
