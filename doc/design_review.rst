Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. Each row is a fault that they
could show with a concrete case. The fixes are part of the specification, and
each row names the bench run (``+test=NAME`` of ``evb_tb``) or the flow run
that covers it. A second review of the plan followed, with the cases in rows
S1 to S5, and a third, of the outline change after the first full pass of
the layout, with rows 14 to 18.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With contexts opened by fragments, a shortage of free contexts held
       every source, the lagging one too. With 22 contexts waiting for a
       paused link 1 and a threshold of 11 free, link 1 was held when it
       resumed, and nothing moved until the timeouts.
     - serious
     - Contexts are opened by trigger accepts, never by fragments, so no
       source is held for contexts. Flow control is per-source credit only.
     - ``lag``: one source lags by ``CONTEXTS`` - 1 events at full rate, with
       no timeout and no drop
   * - 2
     - Fragments longer than a per-source reassembly queue (128 words) never
       complete, stall their link and through it all four destinations. Full
       rate fails above about 48 stored words, because the next fragment must
       fit while the current event is emitted.
     - serious
     - The parser cuts fragments after 96 payload words (flagged and
       counted). Full rate is specified up to 45 payload words. Slot counts
       follow exact credit.
     - ``lengths``: 45, 96, 97 and 4,095 payload words, full rate at 45
   * - 3
     - The virus run could not have every context live at full rate, since
       the leading source's queue holds only 4 or 5 fragments of 31 words.
     - serious
     - Contexts live from accept to emission. The virus run lets accepts lead
       the fragments by 4 x ``CONTEXTS`` events.
     - ``virus``: reads ``CTX_STATUS`` of every destination over its window
   * - 4
     - Ordering by event number failed at the 24-bit wrap (0xFFFFFC then
       0x000000 dropped as older) and after a core reset (first event
       0x900000 behind a reset value of 0).
     - serious
     - No numeric ordering. Events leave in the order their contexts were
       opened, and fragments match live contexts exactly.
     - ``wrap``: through the wrap, a first event in each half of the range,
       a late fragment after its event timed out
   * - 5
     - A bit error in a header's event number (0x001008 read as 0x401008) put
       a false fragment in a queue, after which every event of that
       destination lost or borrowed that source.
     - serious
     - Unmatched and repeated fragments are dropped before any write. The
       emitter checks the event number at each queue head.
     - ``header_bits``: each header bit flipped in turn in one fragment
   * - 6
     - The payload figure could read 39,665 Mb/s on a design that loses
       nothing, because the emitter's idle gap falls 3 or 4 times in a
       16,000-cycle window.
     - minor
     - The window is a whole number of the sustained pattern's 4,096-cycle
       periods.
     - ``sustained``: window printed and checked as a multiple of 4,096 cycles
   * - 7
     - Slice standard cells of 0.42 to 0.55 mm2 exceed the 0.39 mm2 that 62%
       leaves in a 1,455 x 955 um slice, and the die passes 7 mm2.
     - serious
     - ``CONTEXTS`` is set at the first synthesis, and the outline follows
       from the measured area at 62%. Above 7 mm2 the hub and periphery
       shrink first, then ``CONTEXTS`` falls.
     - first synthesis and placed area table at both levels in runs/; the
       floorplan check script
   * - 8
     - Only one of four SRAM strips can face the logic. A 256x64 with a
       256x32 needs a 70 to 80 um escape channel, and without them the logic
       band fills past 100%.
     - serious
     - The macro plan is drawn with measured escape channels or back-to-back
       pairs and proved at global route. The slice height follows.
     - slice global route with no overflow; layout picture of the macro plan
   * - 9
     - The 30 um central channel has 124 vertical tracks against 126 register
       and test signals.
     - serious
     - Test pins sit at the ends of the north edge and run down the west and
       east peripheries. The register port is alone in the channel.
     - top global route with no overflow; pin sides in the floorplan check
   * - 10
     - The per-level IR figures did not bound the flat drop. With strap ends
       as the slice's pins, the inner end of a 955 um strap sat 4 times the
       slice's own figure below the bar, and the hub hung on the channels
       alone (15 mV).
     - serious
     - The slice's pins are its whole TopMetal1 straps, and the top's straps
       run bar to bar over them and through the hub. The split is 1.2% for
       the top and 0.4% for a slice at virus power. A flat solve at 1.25
       times from the twelve feed points fails above 24 mV.
     - sign-off ``ir`` at both levels and the flat IR run
   * - 11
     - Shifter hops are 0.9 to 1.0 mm, not 0.8 mm.
     - minor
     - Stated as such, and each hop's slack is recorded.
     - placed and routed timing of the hops in runs/
   * - 12
     - A change of ``bist_mode`` during traffic breaks the macros' rule of no
       access next to an ``A_BIST_EN`` change, and a later return to
       functional mode emits zeros with valid check bits.
     - minor
     - ``bist_mode`` is sampled only in core reset, BIST is left only through
       reset, the ports are closed in BIST, and ``A_CLK`` and ``A_BIST_CLK``
       share one net.
     - ``errors``: ``bist_mode`` toggled during traffic; ``bist``
   * - 13
     - One ECC strobe per slice counts two corrections in one row as one.
     - minor
     - One strobe per word. The interface states what each counter counts.
     - ``errors``: one error in each word of one row advances the counter
       by two

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Events 5, 9 and 13 are live at destination 1. Source 2's header for
       event 5 reads 13 after a bit error, matches and is written. The real
       13 is then dropped as a repeat, event 9 finds 13 at the head of the
       queue, and either the queue blocks or every later fragment is thrown
       away.
     - serious
     - A fragment is accepted only if its context was opened after that of
       the last fragment accepted from its source; the others are dropped
       and counted (``DROP_ORDER``). Queue order then always equals emission
       order, and the emitter consumes exactly the words that the context
       counted.
     - ``review_cases``, ``header_bits``
   * - S2
     - ``tx0_ready`` stays low for longer than the timeout. Events of the
       other three destinations whose fragments wait behind the stalled links
       time out, are emitted with every source missing, and their intact
       fragments are dropped later: about 70 events lost to backpressure.
     - serious
     - The age of every context stops while any ``tx`` port has valid high
       and ready low. The specification gives a minimum timeout that covers
       emitting a full set of contexts twice.
     - ``backpressure``, ``review_cases``
   * - S3
     - A 60-word fragment is half written when its event times out. Waiting
       for its end hangs the emitter on a dead link; freeing the context lets
       the other 30 words land in the queue without a header, where the next
       event finds payload in place of a header.
     - serious
     - The emitter closes the context when it takes it, sends the words
       written so far with the cut flag on the last, and the write side drops
       the rest of that fragment (``DROP_CLOSED``).
     - ``review_cases``
   * - S4
     - With payload alternating 0xAAAA... and 0x5555..., every even word goes
       to one macro and every odd word to the other, so the 64 data pins of
       all 16 data macros stay almost static while the run looks busy. Power
       and drop near the SRAM strips are then understated.
     - serious
     - The virus run sends payload in the order 0xAAAA..., 0xAAAA...,
       0x5555..., 0x5555..., which toggles every macro data pin on every row.
       On the routed block of commit 1973fef (``make flat-ir-order``, 1.25
       times each run's power) the pairs draw 428 mW and drop 19.4 mV on
       VDD; the alternating order draws 375 mW, less in the slices and more
       in the shifter, and drops 18.6 mV, with its worst spots in the hub
       beside the shifter. On the layout before it (commit 6bedebc) the
       alternating order was the higher, 21.1 mV against 19.6 mV. Both
       orders stay under 24 mV on both layouts. Sign-off's own drop check runs the
       default order only, so the flat run of both orders is the one that
       covers the second.
     - ``virus`` and ``virus`` with ``+virus_order=alternate``; flat drop of
       both in runs (Power of the bench runs and the flat static drop)
   * - S5
     - Credit counted in rows but used as words. With 45-word payloads,
       source 3's queue holds 76 words (38 rows) at its next slot, so the
       slot carries 26 words in place of 31 and full rate is lost.
     - serious
     - Credit is counted in words, in the reassembly buffer and in the slot
       transmitter alike.
     - ``lengths`` and ``review_cases``: full rate at 45 payload words

Review of the outline change
----------------------------

The first full pass left the die at 7.85 mm2 against 7 mm2, with each slice
sized so that its cells and SRAMs together filled 62% of its outline. The
plan then read the 62% as standard-cell utilization of a slice's placeable
area. One pass read the changed plan against the requirements and the
routed layout of the first pass.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - Measured with the SRAMs in, a 1,438 x 904 um slice is 74.8% full as
       planned and 77.8% as placed, so the old check's window (60% to 63%)
       and placed ceiling (72%) fail, and the cells sit 1.34 times denser.
       The requirements' own estimates fit 7 mm2 with the SRAMs counted, so
       the new reading cannot rest on their being inconsistent, and the
       7.33 mm2 quoted was the placed figure (7.04 mm2 synthesized).
     - serious
     - The reading stays, for the right reason: the 7 mm2 outline binds,
       and the frozen RTL's cells (27 um2 on average) with the kit's SRAMs
       (1.958 mm2) cannot meet it with the SRAMs counted. Standard-cell
       density over the placeable area is how a partition with hard macros
       is planned and routed. The physical specification states the rule
       and reports both measures, and the floorplan check holds the rule.
     - ``make check-floorplan``: the outline passes at 62.0% (74.0% with
       the SRAMs), and the outline of commit 1a4c048 fails it on
       utilization and die area
   * - 15
     - The denser slice's routability was unproven: at 62% the cells fill
       about 73% of the placeable area once routed, a placement density of
       0.55 stops the global placer, and the recorded macro plans had
       overflowed with 100.8 um corridors, against about 116 um now.
     - serious
     - The slice at the new outline was taken through global and detailed
       routing with timing before the outline was fixed, at a placement
       density of 0.68 and with 124.32 um corridors; the slices would have
       grown toward 7 mm2 (about 56%) had it failed.
     - runs (Slice at the new outline): 1,700 tracks of global overflow in
       the east corridor, no violation after detailed routing, 74.3% routed
       on the clean build, sign-off passed
   * - 16
     - 1,438 um is not a whole number of strap pitches with the central
       channel, so the east slices' straps would miss the top's by 39.76 um
       and come 1.2 um from straps of the other net.
     - minor
     - The slice width is a whole number of pitches with the channel
       (26 pitches, 1,455.36 um), and the height is solved for 1.3:1.
     - ``make check-floorplan`` (strap pitches), sign-off DRC and LVS of the
       top
   * - 17
     - A 340 um hub at the narrower die is fuller (50.7% against 46.5%)
       than any height that routed, and the record SRAM would cover more of
       the west slices' shifter pins.
     - minor
     - The hub height was re-derived by global routing at the new width
       before the slice shape was fixed: 340.2 um overflowed by 6,135
       tracks, 370.44 um by 1,904, so the hub takes the 370.44 um that the
       1.3:1 die leaves. The record SRAM keeps its place beside the west
       slices' link pins.
     - runs (Hub height at the new die width), with the overflow by net
       class
   * - 18
     - The plan's region table and the point at which the outline is fixed
       disagreed with its new text.
     - minor
     - Table and text brought into line in the plan and in the physical
       specification.
     - none needed

Review of the slice clock tree by region
----------------------------------------

Release 1.3's change to the slice's clock structure was reviewed as the plan
was: against its targets and the plan's text (specification, Physical,
Slice clock tree by region), with read-only timing queries on the routed
slice (DEF sha256 006ff3ab) and its reports. Each row is a failing case
with its numbers. Rows C1 to C3 are the cases that the change had to be
reviewed for; the rest came up in the review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A channel divided at its midline cuts a 256x64 from part of its
       capture registers. The read paths share the clock up to
       ``clk_trunk_west_lower`` (0.045 ns of common-path credit under 5 %
       OCV); cut at the midline they share only the pin (0.007 ns). 23 of
       the ingress even SRAM's 64 captures lie east of the midline, and its
       worst read path would go from +0.220 to +0.182 ns, 12 of the
       reassembly odd SRAM's from +0.230 to +0.194 ns.
     - serious
     - Each channel is divided at the gap between macro ends nearest its
       middle (x = 911.6 um and 543.6 um), so that every 256x64 and its
       captures hang on one mouth's subtree. The price is the 787 um
       ``reassembly_east`` region, whose spread (0.189 ns) is the largest.
     - ``make slice-clock`` (``setup.sram_read`` +0.125 ns), sign-off
       slack of the slice
   * - C2
     - A power baseline taken from another run than the target's. The
       power table in the build had been made on an earlier layout of the
       tree (DEF a136f45d) while the documents gave 006ff3ab, so the
       figures beside the target came from another run. Release 1.1's
       101.9 mW itself is sound: same bench window (17,265.6 to 42,865.6
       ns), typical corner and DEF 9385928 as the goal's figure.
     - serious
     - The table is made again on the documented layout, and prints the
       sha256 of each DEF that it reads; the run record gives the figures
       with that DEF and sign-off's own ``power_mw`` beside them.
     - ``make slice-power-groups``, the run record (Slice clock tree by
       region)
   * - C3
     - A latency baseline wider than its tolerance. The layout's
       constraints drive the clock pin through a 4x cell and read the same
       tree 0.105 ns later on one layout and 0.169 ns on the next, more
       than the 0.05 ns that the mean must hold; balanced on that reading,
       the slice came 0.07 ns early. With the top's own 8x driver the
       offsets are +0.044, +0.038 and +0.042 ns at the three corners, 6 to
       12 ps inside the tolerance.
     - serious
     - The balance measures from the trunk's first outputs and adds their
       delay with a sharp edge at the pin (0.108 ns), which is how the top
       was tuned. ``make slice-clock`` reads the mean with the views'
       constraints, as ``flow/slice_latency.tcl`` did for the tuning.
     - ``make slice-clock`` (``mean.offset`` +0.036, +0.029, +0.033 ns)
   * - C4
     - Sign-off's ``power_mw`` is 105.8 mW against the goal of 99.8 mW. The
       clock group rose from 13.4 to 17.0 mW: 1,873 tree buffers against
       1,629, 46 padding buffers (0.6 mW), larger leaves.
     - serious
     - Open (``signoff/pending``), with the three sizings tried.
     - sign-off goal ``power_mw``
   * - C5
     - The recovery check of ``core_rst_n`` at
       ``u_ingress.u_store.read_even[1]`` has +0.095 ns at sign-off, under
       the 0.10 ns margin. Its reset path grew from 1.827 to 2.583 ns, a
       chain of buffers left by the repairs; release 1.1 had +0.904 ns at
       that endpoint.
     - serious
     - Open. The clock checks do not look at asynchronous or port paths,
       and sign-off's own bar is 0.
     - sign-off ``setup_slack_ns``
   * - C6
     - The spread is 0.309 ns against 0.30 ns. The earliest sink is the
       ingress odd SRAM, led by 0.224 ns, because the extra lead was
       decided before the routed repair, which then mended its read paths
       anyway (+0.228 ns). Padding buffers are 0.128 to 0.175 ns at the slow
       corner against the 0.12 ns that the balance assumes, so some
       overshoot, and the regions' centres end 0.129 ns apart.
     - serious
     - Open (``signoff/pending``). To try: the extra lead taken back after
       the repair where the read slack allows (0.300 ns by the review's
       reckoning), each pad's delay measured, and a finer last step.
     - ``make slice-clock`` (``spread``)
   * - C7
     - The pin's load equals release 1.1's at the slow corner (53.0 against
       52.5 fF), but not at the fast one (59.3 against 47.1 fF), which
       costs the top's 8x buffer 3 ps there.
     - minor
     - Stated in the specification. The top's sign-off and flat timing run
       on the new views.
     - sign-off of the top, ``make flat-timing``
   * - C8
     - The cross-region figure leaves out SRAM pins, ports and recovery
       paths, and reads ``func`` only. Register-to-SRAM paths do cross
       subtrees (worst hold at the ingress check SRAM's ``A_DIN[28]``,
       +0.119 ns at the fast corner).
     - minor
     - Open: sign-off alone covers those paths.
     - sign-off slack of the slice
   * - C9
     - The specification said every root was 8x, where five are 16x, and a
       trunk stage 0.15 ns, where the stages measure 0.10 to 0.18 ns.
     - minor
     - Text brought to the layout.
     - none needed

Review of the spare cells
-------------------------

Release 1.4's spare clusters were reviewed as a plan, against the
requirements, the run records of releases 1.2 and 1.3 and the kit's cell
sizes, before the first layout run. Rows S1 to S6 are the cases that the
change had to be reviewed for; the rest came up on the first layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A whole cluster does not fit a 30 x 15 um box without moving
       release cells. Its cells take 95 um of row, a 15 um box holds three
       rows (90 um), and at the routed slice's 75.9% fill such a box has
       about 109 um2 free, a third of a cluster. Each spare flop also needs
       35 unbroken free sites.
     - serious
     - Each cluster takes the free sites of a window sized from the free
       fraction around it (about 50 x 30 um where a quarter is free), each
       flop on a 35-site run. The free sites of each region were counted
       on both routed databases before the goals were written.
     - the spare check's cluster windows; sign-off's ``frozen`` placement
       (no release cell moved)
   * - S2
     - A spare flop on the nearest leaf with room can land behind a clock
       gate (3,914 of the slice's 5,492 flops are gated, some twice behind
       the context table's gates, and the hub's monitor counters) or on
       ``reg_clk``. A later fix that needs a free-running register would
       then have to move its clock, the very tree edit that spares exist to
       avoid.
     - serious
     - The clock is taken only from a ``core_clk`` leaf with no clock gate
       above it and room under the fanout limit.
     - the spare check traces each spare flop's clock to the pin and fails
       on a gate or on ``reg_clk``
   * - S3
     - Staggered hub rows leave the hub's ends uncovered. With a half-pitch
       stagger the end cluster stands 294 um from a hub end and a corner
       cell is 383 um from it; any stagger above about 13 um breaks the
       250 um rule.
     - serious
     - Two aligned rows of 10 at a 294 um pitch, about 92 um either side
       of the centre line (worst cell 238 um as planned), positions chosen
       for coverage first.
     - the spare check's farthest cell at each level
   * - S4
     - A rerouted-net goal taken from touched nets fails by construction,
       since the router reroutes by pins and cells. Release 1.2 rerouted
       1.6 nets for each new pin (767 for about 470), and a cluster has 62
       connected pins (1,054 in the slice, 1,240 in the hub).
     - serious
     - Goals from new pins, with headroom for the wires that cross the
       clusters' Metal1: at most 2,200 rerouted nets in the slice and
       2,600 at the top, written before the first run.
     - sign-off's frozen figures against the goals
   * - S5
     - One tie per cluster would drive 50 inputs against Liberty's fanout
       limit of 8, which sign-off's electrical check reads on every net.
     - serious
     - Seven ``tielo`` and one ``tiehi`` per cluster, none driving more
       than 8 inputs (32 cells a cluster, 544 in the slice, 640 in the
       hub).
     - sign-off's electrical check; the spare check's tie fanout
   * - S6
     - Release 1.3's outcome said that the tree could not reach its power
       cut, but only sizing was tried, while the tree above the leaves grew
       by 244 buffers and its buffers' power by 3.6 mW, more than the cut.
     - minor
     - Outcome reworded: sizing could not reach it. Fewer buffers above
       the leaves and gated subtrees split by region are listed as not
       tried.
     - release 1.3's run record and the releases table
   * - S7
     - The first layouts had no fill. The ECO removed the fill to place the
       clusters, and the final stage's fill step is the metal density
       fill, not the filler cells, so both levels were written with every
       free site empty (0 fill cells where release 1.2 has 23,158 in the
       slice and 59,233 at the top).
     - serious
     - The ECO places the filler cells again around the locked clusters
       before it writes the level (22,754 in the slice, 58,779 at the
       top).
     - the spare check's cell counts; sign-off's DRC and LVS of both levels
   * - S8
     - Each tie's net had its tie cell's name. Sign-off's netlist reader
       refused the routed netlist (a cell and a signal of the same name),
       so equivalence, power, drop and the frozen table could not run, and
       the parasitics check found the tie nets without parasitics.
     - serious
     - Tie nets are named ``CLUSTER_TIE_out``.
     - sign-off's ``equiv``, ``frozen`` and ``parasitics`` of both levels
   * - S9
     - The nearest free-running ``core_clk`` leaf with room can be far
       away. Every leaf at the hub's east end is behind a monitor gate or
       already has 8 loads, so ``spare_hub_19`` and ``spare_hub_20`` take
       their clocks from leaves about 420 to 520 um away (the longest
       branch 544 um of wire), and ``spare_corridor_east_2`` in the slice
       from one 160 to 170 um away.
     - minor
     - Kept: the plan asks for the nearest such leaf, and the branches add
       no register to a timed path. Sign-off's electrical and slack checks
       judge the leaves with them.
     - sign-off's ``electrical`` and ``slack`` of both levels
   * - S10
     - The plan leaves the top's channels out of the rule as buffers with
       no function, but placement spilled some of the hub's logic into the
       south channel. Of the 4,283 cells outside the hub, 899 are logic
       other than buffers, inverters and antenna diodes, and 11 of those
       lie more than 250 um from a cluster (the farthest, ``eco12_117``
       of release 1.2's fix, 679 um away in the central channel).
     - minor
     - Open: the rule stands as planned. The spare check counts the cells
       left out by kind and prints the farthest of each kind.
     - the spare check's lines on the cells outside the hub
   * - S11
     - The coverage has little margin: the farthest covered cell is
       246.8 um from a cluster in the slice and 246.3 um at the top, and
       the top's lies on the hub's lower edge. Of the 26 hub leaves that
       took a spare flop, 18 now have 8 loads (1 of the slice's 25), so a
       later fix can hang no new register on them.
     - minor
     - Stated in the integration notes, which list each cluster's clock
       leaves.
     - the spare check's farthest cell at each level
   * - S12
     - A spare flop on a leaf driven by a 1x buffer breaks the clock slew
       limit. At the hub's west end the nearest free leaf with room was
       ``clknet_own12414``, one ``sg13g2_buf_1`` sized for a single
       register of the trigger record. With four spare flops and about
       250 um of wire on it, sign-off read 0.192 ns at ``spare_hub_1_dff1``
       against the 0.15 ns limit at the typical corner (5 pins over).
     - serious
     - A leaf whose driver is a 1x cell is not taken. The slice's plan
       changes too (seven spare flops move to other leaves), and both
       levels were built and signed off again.
     - sign-off's ``clocks`` check (slew) of both levels
   * - S13
     - The planner takes as a leaf any ``core_clk`` net that drives a
       register, and some of these also drive a buffer of the tree below.
       ``spare_reassembly_east_1_dff0`` hangs on ``clknet_leaf_350``, which
       also feeds the 1x buffer of ``u_reassembly.u_store.dout_odd[5]``, so
       that register came 10 ps later and is now the slice's latest sink:
       the slice's spread with the SRAM clock pins rose from 0.531 to
       0.539 ns (``make slice-clock`` on both slices, slow corner), 11 ps
       inside the timing specification's 0.55 ns.
     - minor
     - Open. Taking only nets whose loads are all registers would avoid
       it; release 1.4 was signed off before this was found, and it stays
       as built.
     - ``make slice-clock`` read on the new slice for its figures

Review of release 1.5's metal fix
---------------------------------

Release 1.5's metal-only fix was reviewed as a plan before the first layout
run. Rows M1 to M8 are the cases that the change had to be reviewed for; the
rest came up on the trial of the method on release 1.4's top (runs: Release
1.5: trial of the metal-only method).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A patch placed in ``eco/`` joins release 1.2's through the
       ``eco/*.patch`` wildcard, so releases 1.2 and 1.4 would change with
       it.
     - serious
     - Release 1.5's patches are in ``eco/metal/``, with their own rule
       (``make metal-src``), design file (``designs/evb_metal.json``) and
       synthesis folder (``build/metal/synth``).
     - releases 1.1, 1.2 and 1.4 built again byte for byte in the release
       run (``make release-layouts`` against ``runs/layouts.sha256``)
   * - M2
     - A clamp on the flop's D loses the hold multiplexer and is not
       equivalent to the RTL: with the flops at 0 and no write, the netlist
       would load 0x0030. An edit table of spare pins alone would also
       leave two drivers on the old net.
     - serious
     - The clamp drives the hold multiplexer's data input, and the table
       lists every pin that changes net, release cells included.
     - sign-off's ``equiv`` and ``rtl`` checks; the project's equivalence
       run
   * - M3
     - The project's ECO route moves neighbours (1.9 to 3.8 nets rerouted
       for each touched net in releases 1.2 and 1.4) and would change the
       held layers. Each used spare input also leaves a tie net that must
       be routed again.
     - serious
     - Every net outside the table is held. The table's nets and the tie
       nets that they leave are routed on Metal2 to Metal4 and spliced
       back into release 1.4's DEF.
     - sign-off's frozen figures and held layers; the GDS comparison; the
       splice, which fails on any other changed net
   * - M4
     - The nearest clusters cannot supply the whole clamp and still keep
       one spare of each kind, and hops of about 450 um leave the setup
       margin unassured.
     - serious
     - A gate budget by cluster, each reduction tree within one cluster,
       a ``buf_4`` on the hops over 200 um (the two all-zero outputs), and
       the worst path estimated from Liberty before the goals were written
       (+1.302 ns at the slow corner).
     - ``make metal-paths`` (the class); sign-off's ``slack``
   * - M5
     - The bench is at sign-off's limit of 12 runs, and the power goal
       rests on the ``virus`` run.
     - serious
     - The new checks go into the ``registers`` and ``resets`` runs, and
       ``virus`` and ``sustained`` are unchanged.
     - sign-off's ``bench`` and ``power``
   * - M6
     - The faulty cases of the spare check and of the GDS comparison must
       each reach every failing branch.
     - serious
     - A faulty copy for every failing branch. GDS: fill moved, a Metal5
       shape moved, a Via4 moved, a base shape, an unnamed layer, a slice
       cell, a swapped cell, the database unit, a missing file, a wrong
       layer map, and a pure wiring change that must pass. Spare check:
       release 1.4's top with the table, a table that takes a cluster's
       last ``nand2_1``, and an unreadable table and budget.
     - ``make metal-gds-compare-bad`` and ``metal-spare-check-bad``
   * - M7
     - Spares and tie nets are ``dont_touch`` from release 1.4. They are
       cleared for the reconnection and must be set again after it.
     - serious
     - DEF carries no ``dont_touch``, so ``flow/metal_load.tcl`` sets it
       again on all 640 spares and ties and on 195 nets (the 160 tie nets
       and the 35 new nets).
     - the load step's line (``metal load:``); sign-off's ``structure``
   * - M8
     - The plan had every cluster keep "a whole set", which a cluster that
       gives the fix any gate cannot do.
     - minor
     - Reworded: every cluster keeps one spare of each kind.
     - the spare check's count of each kind by cluster
   * - M9
     - Held as special wiring, the other nets shut in 32 spare pins: the
       tie trunks ran over the pins that they left, and the router found
       no access point.
     - serious
     - The ties are routed anew, and every other net is held as FIXED
       wiring.
     - the route step, which fails on any router marker; the spare check
   * - M10
     - ``dont_touch`` on nets does not stop the router from moving their
       wires (405 nets moved on the trial).
     - serious
     - FIXED wiring. The splice fails on any net outside the table that
       changed.
     - the splice's count of moved nets (0 on the trial)
   * - M11
     - Some open spare outputs of release 1.4 lie under other nets' wires,
       so that no via fits on them, and in cluster 5 four new nets met on
       touching pins and the route did not close. The probe over every
       spare output found 16 of 480 shut in; 35 more spares sit on ties
       with wiring on Metal5.
     - minor
     - The planner takes none of them (the probe's list) and does not use
       cluster 5. Open: release 1.4's spare plan did not keep the open
       outputs reachable. The spare kept of a kind is one that the router
       cannot enter in three cases (cluster 8's ``mux2_1``, cluster 10's
       ``nand2_1`` and ``o21ai_1``), besides the ``xor2_1`` of clusters 10
       and 15 and the flop of cluster 1, which release 1.4 left so.
     - ``make metal-probe``; the spare check's notes; the integration
       notes (Release 1.5)
   * - M12
     - The tap ``_01490_``, a copy of ``access_wdata[8]``, walled its own
       pins in once its wiring was opened.
     - minor
     - The planner skips it, and *w8* taps ``net2225``, 519 um away, which
       carries the worst setup path.
     - ``make metal-paths``
   * - M13
     - A new net was routed on Metal5 while the routing layers were given
       net by net.
     - serious
     - The layers are bounded for the whole routing session.
     - the splice's check above Metal4; the GDS comparison
   * - M14
     - The CONFIG read strobe ``_06036_`` and three ties in clusters 7 and
       9 have wiring on Metal5, so they cannot be routed again.
     - serious
     - The address is decoded again from the strobe's two input nets, and
       a spare whose tie has Metal5 is not taken.
     - the planner's address check over 4,096 addresses; the GDS
       comparison
   * - M15
     - The old data nets of bits 0 and 1 (``net1743``, ``_01444_``) have
       Metal5.
     - minor
     - Trimmed and fixed whole. ``_01444_`` keeps a dead-end Metal4 wire of
       about 17.6 um under its Via4, so that the via's Metal4 landing does
       not fall under the minimum area. Open, as built.
     - sign-off's DRC; the GDS comparison
   * - M16
     - The router's result depends on its thread count.
     - minor
     - The count is fixed at 8 in ``flow/metal.mk``.
     - ``METAL_THREADS`` in ``flow/metal.mk``

Review of release 1.6's pairing across fragments
------------------------------------------------

Release 1.6 changes how the reassembly buffer pairs words into rows
(specification, Reassembly buffer), and lays the slice out again. Row R1 is
the failing case that the change answers. The rest came up while the change
was simulated and laid out (runs: Release 1.6: pairing across fragments).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fragment with an odd number of stored words ends in the even half
       of a row and is written alone, and the next fragment of that source
       starts with a lone odd word, so each such fragment costs a row write
       and often a row read more. At 32 payload words the port has no cycle
       left, and the block carries 39,174 to 39,257 Mb/s.
     - serious
     - An even word waits in its staging register also for the first word
       of the source's next fragment.
     - the new windows of ``sustained`` and ``lengths``; ``make
       bench-rate-bad``; the ``[[fault]]`` ``rate_no_mend``
   * - R2
     - The next fragment of a source reaches a destination about three
       fragment times later, so a last word that waits for it would hold the
       emitter that long.
     - serious
     - The read engine takes a fragment's last word from the staging
       register while it still waits there.
     - every run of the testbench; the rate checks
   * - R3
     - The word taken from the staging register lands four cycles later. If
       the source's next two words arrive in those cycles, the second one,
       at an even position, would overwrite the register first.
     - serious
     - While the read pipeline carries such a word, an even word of the
       same source is written alone.
     - mutant 5 of the sign-off draw, caught by ``virus``
   * - R4
     - A close flushed every waiting word of the closing context, so with
       light traffic the last words of complete fragments were written alone
       again. A first version of the change fell from 39,643 to 39,409 Mb/s
       at 30 payload words.
     - serious
     - A close writes a waiting word alone only when it is not a fragment's
       last, that is, for a cut fragment.
     - the rate checks; the probe over 30 to 45 payload words in the run
       record
   * - R5
     - The flush of a cut fragment's waiting word no longer changes what
       leaves the block, because the read engine takes that word from the
       register as well. Mutants 29 and 90 of the sign-off draw, which stop
       the flush, survive for that reason.
     - minor
     - None: the flush costs one port cycle at a close, and was left as it
       is to keep the change small. Open.
     - sign-off's mutant report
   * - R6
     - With lengths that vary from fragment to fragment, slots are cut by
       credit or by short queues, and the rate stays below 39,660 Mb/s:
       with 38 to 45 payload words at random, about 39,534 Mb/s on average
       and down to 39,326.8 Mb/s over 100,000 cycles in 256 sequences of
       1,000,000 cycles.
     - minor
     - None in this release. The specification gives the average and a
       floor of 39,250 Mb/s over any 100,000 cycles, both measured, and the
       README lists the miss.
     - ``mixed_lengths`` (``make rate-mixed rate-mixed-bad``), ``make
       rate-mixed-survey``
   * - R7
     - A first version took the word into the kept-word register, which
       needed a second data input on all four of them: 915 more cells after
       synthesis, and the new slice's global route overflowed by 9,838.
     - serious
     - See R8.
     - the run record
   * - R8
     - A second version pushed the word into the output queue from the
       staging register. The staging registers sit in the reassembly channel
       and the output queue in the east corridor beside the middle strips,
       so 288 more wires crossed the corridor, and global routing still
       overflowed by 6,577, most of it there. Soft placement blockages over
       the corridors cured the overflow but left the SRAM read paths 0.034
       ns short in the flow, and the repairs filled the room that the spare
       clusters need.
     - serious
     - The word enters the store's even correction register in the cycle
       before it lands, beside the staging registers, and reaches the
       output queue on the wires that every even word takes: 361 more cells
       after synthesis, and the new slice's global route passes as release
       1.1's does.
     - sign-off of the new slice; the run record
   * - R10
     - The new run's clock tree came out two levels deeper than release
       1.1's, and the new slice's registers take their clock 0.514 ns later
       (1.955 against 1.441 ns at the slow corner). Over release 1.5's top
       unchanged, the hub's paths into the slices missed hold by up to 0.69
       ns.
     - serious
     - Each slice's clock pin is taken ahead of the five delay buffers
       (0.49 ns) that release 1.1's top had put there, in metal, with the
       buffers left in place. Slices 2 and 3 keep the first buffer, because
       the hub's ``bist_data[0]`` paths into them kept only +0.035 and
       +0.059 ns of setup without it (+0.119 ns with it, hold +0.078 ns).
     - sign-off of the new top; ``make clock-latency`` on the flat layout
   * - R11
     - Slice 2's clock wire reaches its pin on Metal5, so release 1.5's
       method, which holds Via4 and Metal5, left the old wire over the pin
       and the router found no access point.
     - minor
     - The release 1.6 edit may use Metal5 (``--top-layer Metal5`` and
       ``METAL_TOP_LAYER``); only TopVia1 and TopMetal1 are held. Release
       1.5's own edit keeps its defaults, and its top is made again byte for
       byte.
     - sign-off's frozen layers; ``make release-layouts``
   * - R12
     - The slice's constraints load every output with 10 fF, but some of
       the top's wires from the slices carry 300 to 455 fF. Release 1.1's
       slice drove ``bist_fail[2]`` and ``[3]`` with a ``sg13g2_buf_4``, and
       ``trq_valid`` and ``shf_out_word[13]`` with a ``sg13g2_buf_2``, which
       repairs had left there by chance; the new run left ``sg13g2_buf_1``,
       the top missed setup by 0.965 ns at ``bist_fail[2]``, and
       ``trq_valid`` and ``shf_out_word[13]`` broke their driver's 300 fF
       limit.
     - serious
     - An ECO on the routed new slice gives the four ports a
       ``sg13g2_buf_4`` (``flow/rate_ports.tcl`` by release 1.2's edit
       script). The load that the constraints give is left as it is,
       because release 1.1's slice must still rebuild byte for byte. Open
       for a later slice.
     - sign-off of the new top
   * - R9
     - The ingress buffer pairs its rows the same way, and at 30 payload
       words the link delivers exactly the slot rate.
     - minor
     - None: the rate holds at 39,680 Mb/s at every fixed length from 30
       to 45 payload words, because fetches take the port first and a
       write waits for a free cycle. At 30 payload words, though, two of
       the four ingress ports were busy in every cycle of a 60,000-cycle
       window, so the ingress buffer has no cycle in hand there. Open.
     - the probe over 30 to 45 payload words in the run record
