Release 1.6: pairing across fragments
======================================

Release 1.6 lets the reassembly buffer pair a fragment's last even word with
the first word of the source's next fragment, and takes such a word from its
staging register when the emitter needs it first (specification, Reassembly
buffer). The slice is laid out again, and release 1.5's top takes it with
its slice clocks rewired in metal (physical specification, Release 1.6).
The figures below are from the working build of the commits named with
them; the release run that rebuilt everything from a clean checkout is in
the release run record (Release 1.6).

The loss
--------

A fragment of *L* payload words stores *L* + 1 words. When that count is odd,
a source's fragments at a destination start alternately at an even and an
odd queue position. Release 1.5 wrote the last word of the first kind alone
and the first word of the second kind alone, and read each alone, so two
such fragments took 34 row writes and 34 row reads for 66 words, all of the
136 port cycles of an event at 32 payload words. The read engine then
waited on writes, and the tx ports idled 3 to 4 cycles inside each event.

The rates below come from a copy of the testbench with a probe run
(``rate_probe``, not in the tree) that drives the traffic of the failing
report: accepts every 4 cycles up to 256 events ahead of the links, every
fragment 8 cycles after its accept, ``TIMEOUT`` at 0x0200, a window of four
slot periods (128 x (*L* + 1) cycles) after 4,000 cycles. The last column is
the busiest ingress port of release 1.6 in the same window, in port cycles
used against the window's cycles.

.. list-table::
   :header-rows: 1

   * - payload words
     - release 1.5 (Mb/s)
     - release 1.6 (Mb/s)
     - busiest ingress port, release 1.6
   * - 30
     - 39,660.0
     - 39,680.0
     - 15,872 of 15,872
   * - 32
     - 39,178.8
     - 39,680.0
     - 16,632 of 16,896
   * - 34
     - 39,309.7
     - 39,680.0
     - 17,640 of 17,920
   * - 36
     - 39,562.7
     - 39,680.0
     - 18,648 of 18,944
   * - 38
     - 39,553.3
     - 39,680.0
     - 19,656 of 19,968
   * - 40
     - 39,653.2
     - 39,680.0
     - 20,664 of 20,992
   * - 31, 33, 35, 37, 39 and 41 to 45
     - 39,680.0
     - 39,680.0
     - at most 97.4%

At 30 payload words the link delivers exactly the slot rate, and two of the
four ingress ports are busy in every cycle, yet the rate holds because
fetches take the port first. The ingress buffer therefore keeps its pairing
(design review, R9).

The mend
--------

An even word now waits in its source's staging register for the next odd
word even across fragments, and a close writes a waiting word alone only
for a cut fragment. The read engine takes a last word that still waits from
the staging register, so the end of a fragment is never held back. Two
fragments of 33 words then take 33 row writes and 33 row reads, 132 of the
136 port cycles. The bench's new checks (``eco/rate/evb_tb.sv.patch``) on
release 1.5's reassembly buffer and on release 1.6's, from ``make
bench-rate-bad`` and sign-off's bench run:

.. list-table::
   :header-rows: 1

   * - window
     - release 1.5 (Mb/s)
     - release 1.6 (Mb/s)
   * - ``sustained``, 31 payload words
     - 39,680.0
     - 39,680.0
   * - ``sustained``, 32
     - 39,179.4
     - 39,680.0
   * - ``sustained``, 38
     - 39,579.5
     - 39,680.0
   * - ``lengths``, 32
     - 39,190.3
     - 39,680.0
   * - ``lengths``, 38
     - 39,557.4
     - 39,680.0
   * - ``lengths``, 45 after empty fragments
     - 39,290.9
     - 39,680.0

With lengths of 38 to 45 payload words at random, ``make rate-mixed`` gives
39,535.6 Mb/s over 60,000 cycles at 8 and at 48 contexts, against 39,660
Mb/s of the README's target. In the probe copy, 198 of the window's 7,500
slots carried fewer than 31 words, 117 of them cut by the destination's
credit and the rest by the words queued at the source. The specification
gave 39,500 Mb/s as the floor for mixed lengths, and the run held to it.
That figure was one sequence's; the specification's figures for mixed
lengths now come from a survey of 256 sequences, and the run draws eight
of them (Mixed lengths over many sequences).

Three ways for the taken word
-----------------------------

The word taken from the staging register must reach the output queue in
order with the reads ahead of it. The staging registers sit in the
reassembly channel beside the store's write port; release 1.1's placement
put the output queue in the east corridor beside the middle strips, the
route that the floorplan leaves from the channels up to the logic band.
Each version was laid out as a new run of the slice in a copy of the
project, at 8 threads, and judged at global route.

.. list-table::
   :header-rows: 1

   * - version
     - cells after synthesis
     - global route, overflowed edges
     - outcome
   * - release 1.1's slice
     - 18,542
     - 3,549 (routed)
     - the released slice
   * - taken into the kept-word registers (a second data input on all
       four)
     - 19,457 (+915)
     - 9,838 (stopped with congestion)
     - dropped
   * - pushed into the output queue from the staging registers
     - 18,809 (+267)
     - 6,577 (stopped with congestion)
     - soft blockages over both corridors: routed, but the SRAM read paths
       were 0.034 ns short in the flow after 19 repair rounds, and the
       repairs filled the room that spare clusters need (85% of the core);
       allowing the congestion left 9 router markers after 15 passes;
       a placement seeded from release 1.1's registers gave 1,223 nets
       across the strips' edge against 1,056. All dropped
   * - put into the store's even correction register in the cycle before
       it lands
     - 18,903 (+361)
     - 3,744 (routed)
     - kept

The last version keeps the taken word's wires inside the channel. Its
placement has 1,112 nets across that edge, its detailed route ends with no
marker, and the repair on extracted wires reached +0.179 ns of setup and
+0.150 ns of hold in the flow (release 1.1: +0.133 and +0.144 ns).

The new slice
-------------

.. image:: rate_slice.png
   :width: 100%

The picture is ``make rate-picture``: the new slice with its spares, the
straps on Metal5 and TopMetal1 hidden, the reassembly macros in the upper
two strips and the ingress macros in the lower two.

``make rate-slice`` builds the slice by release 1.1's stages in
``build/rate/tree``, gives ``bist_fail[2]``, ``bist_fail[3]``,
``trq_valid`` and ``shf_out_word[13]`` a ``sg13g2_buf_4`` (design review,
R12), and places release
1.4's spares again: 17 clusters of 32 cells, every cell within 246.6 um of
a cluster.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4's slice
     - release 1.6's slice
   * - cells after synthesis
     - 18,542
     - 18,903
   * - global route, overflowed edges
     - 3,549
     - 3,744
   * - clock tree levels, buffers
     - 7, 1,628
     - 9, 1,326
   * - mean register clock arrival, slow corner
     - 1.441 ns
     - 1.955 ns
   * - sign-off setup / hold
     - +0.213 / +0.143 ns
     - +0.193 / +0.082 ns
   * - sign-off power, virus window
     - 102.18 mW
     - 102.02 mW
   * - cell area
     - 620,189 um2
     - 613,942 um2
   * - mutants caught, slice's own draw
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20

``signoff run signoff/slice_rate.toml --record`` gave ``SIGNOFF PASS
slice_rate`` with 30 checks passed in 2,663 s, beside CI's run on a clean
clone. Its ``rtl`` check proved the netlist but for 392 of 18,180 compare
points, at the reassembly buffer's check macro's data inputs, which rest on
20,000 random cycles; the project's own equivalence run covers them.

The top over the new slice
--------------------------

Over release 1.5's top unchanged, the final stage's timer gave -1.023 ns of
setup and -0.221 ns of hold at the slow corner, with the hub's paths into
the slices' ``rx_data`` the worst for hold (-0.69 ns in a plain session).
The new slice's registers take their clock 0.514 ns later, against the 0.49
ns of the five delay buffers at each slice clock pin. Sign-off's slack
checks on the top, run with ``--only slack,frozen`` after each edit:

.. list-table::
   :header-rows: 1

   * - edit of the top
     - setup (ns)
     - hold (ns)
     - worst path
   * - none (release 1.5's top as it stands)
     - -1.023
     - -0.221
     - the final stage's timer; hub into the slices for hold
   * - every slice clock pin ahead of its five buffers
     - -0.965
     - +0.106
     - slice 2's ``bist_fail[2]`` (``sg13g2_buf_1`` on 396 fF) to the BIST controller
   * - the same, with the slice's ``bist_fail[2]`` and ``[3]`` on ``sg13g2_buf_4``
     - +0.036
     - +0.106
     - the BIST controller's ``bist_data[0]`` into slice 2
   * - slices 2 and 3 ahead of four of their buffers
     - +0.119
     - +0.078
     - the electrical check failed: slice 2's ``trq_valid`` drives 455 fF,
       and slice 0's ``shf_out_word[13]`` 334.5 fF, over their
       ``sg13g2_buf_1``'s 300 fF
   * - the same, with the slice's ``trq_valid`` and ``shf_out_word[13]`` on
       ``sg13g2_buf_4`` too
     - +0.118
     - +0.078
     - released; slack, electrical and frozen checks pass

The new slice's setup at ``bist_data[0]`` is 0.14 ns later than release
1.4's (-0.427 against -0.570 ns in the slow view), so keeping one buffer
ahead of slices 2 and 3 moves their registers about 0.1 ns later for those
paths, at the cost of 28 ps of the top's hold. The edit moves four pins
and reroutes eight nets, with every other net held; slice 2's clock wire
reaches its pin on Metal5, so the edit may use Metal5 (design review, R11).

Sign-off and the project's scripts
----------------------------------

``signoff run signoff/slice_rate.toml --record`` and ``signoff run
signoff/evb_rate.toml --record`` on the working build of commit 2b9183a
wrote the ``slice_rate`` and ``evb_rate`` rows of ``runs/signoff.csv``, and
``make rate-scripts`` ran the project's scripts on the same layouts::

    SIGNOFF PASS slice_rate: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS evb_rate: 32 passed; not applicable: rebuilt, record
    make rate-scripts passed

Release 1.5 against release 1.6, each corner on its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - top setup / hold, sign-off
     - +0.223 / +0.097 ns
     - +0.118 / +0.078 ns
   * - slice setup / hold, sign-off
     - +0.213 / +0.143 ns
     - +0.193 / +0.082 ns
   * - flat setup / hold
     - +0.155 / +0.104 ns
     - +0.102 / +0.082 ns
   * - flat insertion delay / skew, slow corner
     - 4.229 / 0.592 ns
     - 4.183 / 0.547 ns
   * - slice clock spread / latest pin, slow corner (0.55 and 2.2 ns)
     - 0.539 / 1.729 ns
     - 0.419 / 2.123 ns
   * - flat drop, 1.25 times virus power
     - 19.40 mV
     - 19.80 mV (VSS 19.39 mV)
   * - sign-off power, top
     - 442.25 mW
     - 441.64 mW
   * - views against sign-off
     - +0.108 ns
     - +0.108 ns
   * - correlation, slice / top
     - +0.008 / +0.014 ns
     - +0.016 / +0.019 ns
   * - coverage, lines / branches
     - 99.57 / 99.24%
     - 99.58 / 99.24%
   * - mutants, whole block
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20

The scripts also passed scan shift on all 4 slice chains and all 20 top
chains, the four-state reset (3,008 checks), the equivalence of both levels
with their patched RTL, memory BIST and the ECC bench on the routed
netlists. The top's setup is set by the BIST controller's ``bist_data[0]``
into slice 2 (+0.118 ns, slice 3 +0.143 ns), and its hold by ``tx2_ready``
and ``tx3_ready`` into slices 2 and 3 (+0.078 ns), which the delay buffer
kept ahead of those slices costs; the monitor counters follow at +0.106 ns.
The slice's clock figures are ``make slice-clock`` on the new slice with
the mean of the new slice as reference.

What failed or went unchecked
-----------------------------

- Lengths that vary from fragment to fragment stay short of 39,660 Mb/s
  (39,535.6 Mb/s with 38 to 45 payload words at random in the one
  sequence that the run then drew; about 39,534 Mb/s on average over 256
  sequences, in Mixed lengths over many sequences).
- Two CI runs from clean clones failed before the one of commit db843b0,
  which passed in 3,789 s. The first was
  commit e1d0da0: its new bench's faulty case failed at unknown words,
  because release 1.5's reassembly buffer left the patched pair store's new
  input open; its equivalence step found no synthesis of release 1.5's top;
  and its routed checks of the slice were stopped along with a local run
  of the same name. The second, of commit 2b9183a, was stopped for the
  missing synthesis before it reached that step.
- A recording run of some checks of the top wrote 33.57 mW as its power,
  because the slices' power counts only with the full run; those rows were
  thrown away, and the full runs wrote the record.
- The ingress buffer's port has no cycle in hand at 30 payload words, the
  flush of a cut fragment is left although it no longer changes the output,
  the slice's constraints still load every output with 10 fF, and the delay
  buffers passed by the top's clock edit stay without load (design review,
  R5, R9, R10 and R12).
