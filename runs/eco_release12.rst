Release 1.2 ECO
===============

Release 1.2 changes the function of the released block: the BIST controller
gains the closing step of the specification (Memory BIST, Closing step), so
that a collar that makes no compares reads as failed. The change is made as
a chip team changes a released block, as an ECO on the routed top of release
1.1 (commit a11e065). The slice does not change, and its release database,
views and sign-off are used as they are.

The ECO is ``make eco-evb``. Each step reads the one before and leaves its
database in ``build/eco/evb``.

#. ``eco-src`` applies the patches in ``eco/`` to a copy of the frozen
   sources in ``build/eco/src``, rewriting only the files whose content
   changes.
#. ``synth-eco`` synthesizes the patched top as the release synthesizes its
   top.
#. ``eco-patch`` (``scripts/eco_patch.py``) finds the registers whose inputs
   differ between the released and the patched synthesis, and builds each
   changed input cone of the patched netlist on release 1.1's routed netlist.
   A net whose function the routed netlist already computes is taken as it
   is, its inverse through one inverter, and the rest of the cone becomes new
   cells. Gates of the release that are left without loads are removed.
#. ``eco-apply`` (``flow/eco_apply.tcl``) makes these edits on the routed
   database, places each new cell at the mean of the cells on its nets and
   legalizes it with every cell of the release locked, and routes the nets
   whose pins changed (incremental global route, then the detailed router).
#. ``eco-repair`` repairs the ECO's own logic on the ECO's extraction, with
   the release's cells locked and its untouched nets held, to the margins
   of the timing specification (Repair margins: 0.15 ns of setup, 0.103 ns
   of hold), and then hold alone at every endpoint under the margin.
#. ``eco-final`` and ``eco-views`` run the release's final stage (fill,
   report, merged GDS) in a flow variant of their own, and write the
   hand-off views one corner a session.

Functions are compared by simulation of both netlists on random words, each
cone start (input, register, macro or slice pin) taking the same word in
both. The words are 2,560 bits wide, in five blocks of 512 in which each bit
is 1 with a probability of 1/2, 7/8, 1/8, 31/32 and 1/32, so that wide
decodes are exercised too. Before it writes the edits, the script simulates
the patched routed netlist on fresh words and stops if any register input
differs from the patched synthesis. ``make eco-patch-bad`` holds the result
to the released synthesis instead and requires that refusal (28 register
inputs differ). The proof is sign-off's equivalence of the ECO's netlist
with the patched synthesis and with the patched RTL, and ``make eco-equiv``.

The patch
---------

.. list-table:: ``build/eco/evb/patch/summary.txt``
   :header-rows: 1

   * - item
     - count
   * - registers whose inputs changed
     - 28: ``state[1]``, ``record_fail``, ``slice_fail_seen[23:0]``, ``bist_data[1:0]``
   * - new registers
     - 2: ``closing``, ``record_rose``
   * - new cells of the patch, registers included
     - 128 (31 ``inv_1``, 24 ``nor2_1``, 23 ``a21oi_1``, 21 ``nor3_1``, 11 buffers and 18 others)
   * - nets of the release taken into the new cones
     - 60
   * - cells of the release removed
     - 14
   * - pins of the release reconnected
     - 29

The two new registers are scan flops. Each takes the clock leaf of a changed
register that has room under the library's fanout limit of 8, the reset net
of those registers and their scan enable, and both are spliced into the scan
chain ahead of ``bist_data[0]``, which makes core chain 16 two flops longer
(1,292).

Runs
----

Four faults of the first runs were found by timing, sign-off or the
project's checks and mended in the script.

- The first patch put every changed register's reset on one branch of the
  reset tree, since the cone builder kept the first net that it found for a
  function. The recovery checks at that branch missed by 1.06 ns. A
  register's own net now stays wherever its function is unchanged.
- With 256 uniform random bits a net, a decode that is 1 with a probability
  of 1/128 (the end of the drain with slice 2's second fail bit low), read
  as constant 0 and was matched to an unrelated release net that also read
  0. Sign-off's equivalence then failed on ``record_fail``, ``record_rose``
  and ``slice_fail_seen[13]``, its gate-level bench raised ``bist_fail`` on
  good memories, and ``make eco-equiv`` named the two gates. The biased
  words and the self-check above came from this.
- ``closing`` and ``record_rose`` first shared one clock leaf, which then
  drove 9 pins against the limit of 8.
- A repair of the whole design on the routed ECO moved 110 cells of the
  release, five clock buffers among them, and resized 17. With the
  release's cells locked and its untouched nets held, the repair changes
  only the ECO's logic. The new cones span the hub from slice to slice, and
  before repair a 1x gate drove up to 0.44 pF (setup -14.8 ns at the slow
  corner in the ECO's session). Two rounds took it to +0.265 ns, with 22
  buffers and 5 resized cells of the ECO, and the hold call added 2 delay
  cells to bring the worst hold from +0.102 to +0.105 ns in the session's
  reading.

The core is 89% filled, slices and SRAMs counted, and legalization put 14 of
the new cells more than 12 rows from their nets' mean, one of them 229 um
away; the repair buffered their nets and timing closed with them there.

The detailed router takes up wires of other nets to make way: 767 nets were
rerouted where the edits touched 200 (sign-off's frozen figures below).
Setting the other nets ``dont_touch`` changed nothing. Holding every net
more than 10 um from a new cell as special wiring left the route with
violations that the router could not clear, and a free route after it took
up 2,046 nets, so the plain route stays.

Result
------

Sign-off of the ECO's top (``signoff run signoff/evb_eco.toml --record``,
on the layout of ``make eco-evb`` at 8 router threads) passed all 31 of its
checks with the slice signed off beneath, DRC and LVS clean (``SIGNOFF PASS
evb_eco``). Its frozen table against release 1.1's top found ports, pins,
pin order, outline and clock tree unchanged but for the listed exceptions,
and no cell of the release moved or resized.

.. list-table:: Size of the ECO, sign-off's frozen figures
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells added
     - 152 (128 of the patch, 24 of the repair)
     - 160 at most
   * - cells removed
     - 14
     - 20 at most
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 767
     - 800 at most

.. list-table:: Sign-off of the top, release 1.1 and release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, worst over modes and corners
     - +0.261 ns (record SRAM read)
     - +0.260 ns (record SRAM read)
   * - hold, worst over modes and corners
     - +0.083 ns
     - +0.101 ns
   * - power, virus run, typical corner
     - 440.6 mW
     - 440.7 mW
   * - drop at virus power, VDD and VSS
     - 0.68% and 0.43%
     - 0.68% (8.18 mV) and 0.43%
   * - standard-cell area
     - 519,120 um2
     - 520,542 um2
   * - cells synthesized
     - 19,539
     - 19,650
   * - lines and branches covered
     - 99.71% and 99.42%
     - 99.57% and 99.24%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20

Sign-off draws its mutants from the text of the RTL, so the draw of release
1.2 is that of the patched RTL. Mutant 104 of the control draw inverts the
memory enable of slice 1's collar, as in release 1.1, and mutant 1 of the
whole draw inverts a bit of the controller's last-address compare. Both
survived release 1.1's sign-off and are caught by sign-off's own bench on
release 1.2, in its ``bist`` run. The survivors left are mutants 12, 22 and
25 of the whole draw and 99 of the control draw, as in release 1.1.

The hold figure rose because the ECO repaired hold to the 0.103 ns that
the timing specification derives, where release 1.1's ECO aimed at 0.10 ns.
The worst hold endpoint of the ECO's session read 0.097 to 0.102 ns after
the first call, on scan paths into the monitor's counters that the ECO did
not touch, and 0.105 ns after the hold call.

The project's scripts passed on the same layout in the patched copy
(``make eco-scripts``, 574 s on 3 cores):

.. list-table::
   :header-rows: 1

   * - script
     - release 1.1
     - release 1.2
   * - flat timing, every mode, worst setup (slow) and hold (fast)
     - +0.209, +0.085 ns
     - +0.209, +0.108 ns
   * - ``core_clk`` insertion (max) and skew, flat, slow corner
     - 4.218, 0.585 ns
     - 4.220, 0.583 ns
   * - power, ``virus`` and ``sustained`` runs (top alone)
     - 442.8 and 401.8 mW (29.7 mW)
     - 442.9 and 401.9 mW (29.8 mW)
   * - flat drop at 1.25 times virus power, judged, and VSS
     - 19.36 and 17.91 mV
     - 19.36 and 17.91 mV
   * - scan shift
     - 20 chains, hub chains 1,290, 1,290, 1,291
     - 20 chains, hub chains 1,292, 1,290, 1,291
   * - four-state reset
     - 3,008 checks, no unknown control output
     - the same
   * - equivalence of the top with its RTL
     - exit 0
     - exit 0, with the patched RTL
   * - memory BIST on the RTL and the routed netlists
     - 32 faults caught at 5,142 edges, the held-off collar a listed miss
     - 33 faults caught at 5,159 edges, the held-off collar included
   * - ECC bench
     - 1,280 single and 6 double errors
     - the same
   * - views against flat timing at the inputs, and against sign-off
     - within 0.020 ns; at most +0.111 ns better
     - within 0.006 ns; at most +0.106 ns better (``trg_bcid[0]``)
   * - correlation with sign-off, top, setup and hold as the ECO reads it
     - +0.014, +0.053 ns
     - +0.014, +0.053 ns

The faulty cases of those scripts (clock, drop, ECC, views, views against
sign-off, correlation) also failed as they must in the copy on the ECO's
layout (``make eco-scripts-bad``, 142 s), which ``make signoff`` does not
run. Not rerun for release 1.2: the slice's own layout and its scripts
beyond its equivalence and scan shift, which ``make signoff`` runs on the
released slice.
