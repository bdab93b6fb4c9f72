Europa-EVB interface
====================

This page gives everything that can be seen at the pins of ``evb_top`` and of
the port slice ``evb_slice``, and the registers behind the register port. The
behaviour behind the ports (fragments, slots, contexts, events) is in the
specification, which this page follows in its names and codes.

Top-level ports
---------------

``P`` is the port number, 0 to 3. Every input is driven by ``sg13g2_buf_4`` and
every output loads 10 fF. Budgets count from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south-west corner
     - core clock, 160 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south-west corner
     - core reset, active low
   * - ``rxP_data``, ``rxP_flags``
     - in
     - 64, 8
     - ``core_clk``
     - west
     - link word; ``rxP_flags[0]`` marks a fragment header, bits 7 to 1 are ignored
   * - ``rxP_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - link word present
   * - ``rxP_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - word taken in a cycle with valid and ready both high
   * - ``txP_data``, ``txP_flags``
     - out
     - 64, 8
     - ``core_clk``
     - east
     - built-event word and its flags (word kinds below)
   * - ``txP_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - word present; held with its data until taken
   * - ``txP_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - serializer takes the word
   * - ``trg_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - trigger accept, one cycle a accept, at most one in 4 cycles
   * - ``trg_event``, ``trg_bcid``, ``trg_type``
     - in
     - 24, 12, 8
     - ``core_clk``
     - south
     - event number, bunch-crossing ID and trigger type of the accept
   * - ``trg_busy``
     - out
     - 1
     - ``core_clk``
     - south
     - a destination is short of free contexts, or the core is in reset or BIST
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 40 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register-port reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``reg_clk``
     - north
     - four-phase request, and write (1) or read (0)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 12, 32
     - ``reg_clk``
     - north
     - register address (one address a 32-bit register) and write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - north ends
     - scan shift enable; test mode (reset synchronizers bypassed, clock gates open in shift)
   * - ``bist_mode``
     - in
     - 1
     - static
     - north ends
     - memory BIST request, sampled only while ``core_rst_n`` is low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``core_clk`` (bit 19 ``reg_clk``)
     - north ends
     - scan chains; the outputs are low until the chains are stitched
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - ``core_clk``
     - north ends
     - BIST finished; a macro failed, or from release 1.2 a collar made no compares. Both rise together at a fixed edge after the release of ``core_rst_n``, which the closing step of release 1.2 moves 17 edges later than in release 1.1 (specification, Memory BIST), and hold until the next core reset

Link side (rx)
~~~~~~~~~~~~~~

A word moves in each cycle in which ``rxP_valid`` and ``rxP_ready`` are both
high. The link may raise and drop ``rxP_valid`` at will, and the block may
drop ``rxP_ready`` in any cycle. ``rxP_ready`` is low while ``core_rst_n`` is
low, in the cycles that the reset synchronizer still holds the core in reset,
and for as long as the block is in memory BIST.

Serializer side (tx)
~~~~~~~~~~~~~~~~~~~~

A word moves in each cycle in which ``txP_valid`` and ``txP_ready`` are both
high. Once ``txP_valid`` is high, it stays high and ``txP_data`` and
``txP_flags`` stay unchanged until the word is taken. ``txP_valid`` is low
during core reset and in BIST.

Trigger side
~~~~~~~~~~~~

An accept is one cycle with ``trg_valid`` high. The timing block keeps at
least 4 cycles between accepts, and in normal operation sends no accept after
the 8th cycle that follows the first cycle with ``trg_busy`` high. The block
takes an accept while ``trg_busy`` is high if a context is free at its
destination, and otherwise counts it in ``CTX_LOST`` of that destination and
loses the event.
The power-virus run relies on this: its trigger source ignores ``trg_busy``
and sends each accept as soon as a context is free, so that every context
stays live. Accepts are ignored, and
not counted, during core reset and in BIST.

``trg_busy`` is high while any destination has ``BUSY_RESERVE`` (2) or fewer
free contexts, accepts on their way to it counted as taken, and during core
reset and BIST.

Register port
~~~~~~~~~~~~~

A transfer is four-phase on ``reg_clk``:

#. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable until ``reg_ack`` is high.
#. The block performs the access in the core domain, and raises ``reg_ack``
   with the read data on ``reg_rdata``.
#. The master drops ``reg_req``.
#. The block drops ``reg_ack``. ``reg_rdata`` then returns to zero.

A read returns the register as it stood in the core cycle of the access. A
write to an address that is not listed, or to a read-only register, is
acknowledged and does nothing. A read of an unlisted address returns zero.

Slice ports
-----------

``evb_slice`` is hardened once and placed four times (``u_slice0`` to
``u_slice3``). All its signal pins lie on the inner edge, the one that faces
the hub. Every data input goes straight into a register and every output comes
straight from one, except ``core_clk``, ``core_rst_n``, ``scan_en`` and
``test_mode``, and ``tx_ready``, which drives the load of the output register
directly so that a word can leave in every cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, and the core reset already synchronized in the top
   * - ``rx_data``, ``rx_flags``, ``rx_valid``, ``rx_ready``
     - in, in, in, out
     - 64, 8, 1, 1
     - link port of this source, as ``rxP_*``
   * - ``tx_data``, ``tx_flags``, ``tx_valid``, ``tx_ready``
     - out, out, out, in
     - 64, 8, 1, 1
     - serializer port of this destination, as ``txP_*``
   * - ``shf_out_word``
     - out
     - 72
     - slot register, to the shifter: ``{flags, data}``
   * - ``shf_in_word``
     - in
     - 72
     - from the shifter's output register for this destination
   * - ``slot_sync``
     - in
     - 1
     - one cycle high, ``SLOT_LEAD`` (12) cycles before a slot header is due in ``shf_out_word``
   * - ``slot_dest``
     - in
     - 2
     - destination of that slot, valid with ``slot_sync``
   * - ``credit_out``
     - out
     - 32
     - field ``s`` (bits ``8s+7:8s``): free words in this destination's queue for source ``s``, 0 to 128
   * - ``credit_in``
     - in
     - 32
     - field ``d``: free words in destination ``d``'s queue for this source
   * - ``ctx_open_valid``, ``ctx_open_event``
     - in
     - 1, 24
     - open a context for this event (one cycle)
   * - ``ctx_free_count``
     - out
     - 6
     - free contexts, 0 to ``CONTEXTS``
   * - ``trq_valid``, ``trq_index``
     - out
     - 1, 8
     - trigger-record lookup request, one cycle, index ``event[7:0]``
   * - ``trs_valid``, ``trs_record``
     - in
     - 1, 48
     - lookup result, one cycle: event ``[23:0]``, BCID ``[35:24]``, type ``[43:36]``, zero ``[47:44]``
   * - ``mon_events``
     - out
     - 23
     - one-cycle event strobes for the counters (bits below)
   * - ``cfg_source``
     - in
     - 2
     - static: the slice's port number
   * - ``cfg_timeout``
     - in
     - 16
     - context timeout in units of 64 cycles (register ``TIMEOUT``)
   * - ``cfg_age_hold``
     - in
     - 1
     - stop the age of every context (a serializer somewhere is stalled)
   * - ``cfg_inject``
     - in
     - 3
     - one-cycle arming pulse: bit 0 single errors, bit 1 double error, bit 2 selects the reassembly buffer (0 ingress)
   * - ``sts_tx_stall``
     - out
     - 1
     - ``tx_valid`` high and ``tx_ready`` low
   * - ``bist_en``
     - in
     - 1
     - the sampled ``bist_mode``: drives every macro's ``A_BIST_EN``, and closes the ports
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1, 1, 1
     - BIST command for all six macros
   * - ``bist_addr``, ``bist_data``
     - in
     - 8, 2
     - BIST row, and the background: macro data bit ``i`` is ``bist_data[i % 2]``
   * - ``bist_fail``
     - out
     - 6
     - sticky fail bit of each macro (order below), cleared by core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the slice's four chains

The ``mon_events`` bits are:

.. list-table::
   :header-rows: 1

   * - bit
     - strobe
     - one strobe for
   * - 0
     - fragment
     - each fragment header that the parser takes
   * - 1
     - word
     - each payload word that the parser stores
   * - 2
     - CRC error
     - each fragment whose trailer does not match its CRC
   * - 3
     - cut
     - each fragment cut after 96 payload words
   * - 4
     - framing
     - each link word discarded outside a fragment (no start flag)
   * - 5
     - context lost
     - each accept that found no free context here
   * - 6 to 9
     - drops
     - each fragment dropped as unmatched, repeated, out of order, or closed (see the specification)
   * - 10
     - timeout
     - each event emitted because its context timed out
   * - 11
     - event
     - each event emitted
   * - 12
     - tx stall
     - each cycle with ``tx_valid`` high and ``tx_ready`` low
   * - 13
     - rx stall
     - each cycle with ``rx_valid`` high and ``rx_ready`` low
   * - 14 to 17
     - ECC corrected
     - each word corrected: ingress even, ingress odd, reassembly even, reassembly odd
   * - 18 to 21
     - ECC failed
     - each word with an uncorrectable error, in the same order
   * - 22
     - header mismatch
     - each fragment whose header at the queue head does not carry its context's event number

The ``bist_fail`` bits are, from 0: ingress even data, ingress odd data,
ingress check bits, reassembly even data, reassembly odd data, reassembly
check bits.

Registers
---------

Addresses are word addresses on ``reg_addr``. Counters are 32 bits, wrap at
the top, and are cleared by core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x45564231
     - block identifier
   * - 0x001
     - ``CONFIG``
     - RO
     - see contents
     - [7:0] contexts per destination (``CONTEXTS``), [15:8] revision of the block (1)
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - [0] BIST mode latched, [1] BIST done, [2] BIST failed (as the ``bist_fail`` pin), [3] ``trg_busy``, [7:4] serializer stalled now, one bit a port
   * - 0x003
     - ``TIMEOUT``
     - RW
     - 0x0200
     - [15:0] context timeout in units of 64 cycles (32,768 cycles). A write below 48 stores 48 and a write above 0xFFF0 stores 0xFFF0, whatever ``CONTEXTS``. Bits 31:16 of a write are ignored, so a write of 0x1002F stores 48. A read returns the stored value. With more than 8 contexts, software must keep the higher minimum that the specification gives (Emission)
   * - 0x004
     - ``INJECT``
     - WO
     - 0
     - [0] single error in each word of the next row written, [1] double error in the even word of the next row written (none if that row writes only its odd word), [2] reassembly buffer (0 ingress), [5:4] slice; reads zero
   * - 0x005
     - ``BIST_RESULT``
     - RO
     - 0
     - [5:0] to [23:18] slices 0 to 3 in ``bist_fail`` order, [24] trigger record, [31] done. From release 1.2, [24:0] hold the March's result during the closing read and its drain, and a slice whose collar made no compares reads as its six bits set. In release 1.1 they follow the collars throughout, and such a slice reads as passed
   * - 0x008
     - ``TRG_ACCEPTS``
     - RW
     - 0
     - every accept outside core reset and BIST, lost ones included (all destinations)
   * - 0x010 to 0x013
     - ``CTX_STATUS``\ *d*
     - RW
     - see text
     - [5:0] live contexts now, [13:8] fewest live since the last write, [21:16] most live since the last write
   * - 0x100 + 0x20 *s* + *k*
     - counter *k* of slice *s*
     - RW
     - 0
     - see the counter table

A write to ``CTX_STATUS``\ *d* sets both its fewest and most fields to the
live count of that cycle, whatever the data.

Counters of slice *s*, at offset *k*:

.. list-table::
   :header-rows: 1

   * - *k*
     - name
     - counts (``mon_events`` bits)
   * - 0
     - ``FRAGMENTS``
     - 0
   * - 1
     - ``WORDS``
     - 1
   * - 2
     - ``CRC_ERRORS``
     - 2
   * - 3
     - ``CUT``
     - 3
   * - 4
     - ``FRAMING``
     - 4
   * - 5
     - ``CTX_LOST``
     - 5
   * - 6
     - ``DROP_UNMATCHED``
     - 6
   * - 7
     - ``DROP_REPEAT``
     - 7
   * - 8
     - ``DROP_ORDER``
     - 8
   * - 9
     - ``DROP_CLOSED``
     - 9
   * - 10
     - ``TIMEOUTS``
     - 10
   * - 11
     - ``EVENTS``
     - 11
   * - 12
     - ``TX_STALL``
     - 12
   * - 13
     - ``RX_STALL``
     - 13
   * - 14
     - ``ECC_CORRECTED``
     - 14 to 17, adding each bit that is set
   * - 15
     - ``ECC_FAILED``
     - 18 to 21, adding each bit that is set
   * - 16
     - ``HEADER_MISMATCH``
     - 22

Counter events reach the counter 2 cycles after the strobe leaves the slice.

Requests that meet
------------------

Where two requests meet on one resource in one cycle, the outcome is fixed as
follows. The testbench checks each row.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - counter
     - register write and an increment in one cycle
     - the written value is stored and that cycle's increment is lost
   * - ``CTX_STATUS``\ *d*
     - write and a change of the live count in one cycle
     - fewest and most take the new live count
   * - context table
     - accept (open) and an emission that frees the head in one cycle
     - both take effect; the free count falls and rises by one, so an accept
       that arrives with no free context while the head is freed in that same
       cycle is taken
   * - context table
     - fragment header and the timeout of its context in one cycle
     - the timeout wins: the context is closed and the fragment is dropped as
       closed (``DROP_CLOSED``)
   * - context table
     - fragment header for an event whose accept arrives later
     - the fragment is dropped as unmatched; the order of the two is never
       repaired
   * - trigger record
     - accept write and a lookup of the same index in one cycle
     - the write goes first; the lookup is served in a later cycle and
       returns the new record
   * - trigger record
     - lookups from several emitters in one cycle
     - served one a cycle, in turn starting after the last served slice;
       each is answered within 16 cycles
   * - ingress buffer
     - a row read for the slot transmitter and a row write from the parser
     - the read goes first; the parser waits (``rxP_ready`` may fall)
   * - reassembly buffer
     - a row write from the shifter and a row read for the emitter
     - the write goes first; the emitter waits
   * - register port
     - access in the first ``core_clk`` cycle after core reset is released
     - performed after the reset synchronizer releases; never lost
   * - register port
     - request in the first ``reg_clk`` cycle after ``reg_rst_n`` is released
     - performed once and acknowledged
