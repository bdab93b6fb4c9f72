Release 1.5: the TIMEOUT range held in metal
=============================================

Release 1.5 makes the register port hold ``TIMEOUT`` to 48..0xFFF0 and
gives the block's revision in ``CONFIG[15:8]`` (specification, Emission),
as a metal-only ECO on release 1.4's routed top: 35 spare cells of four hub
clusters are wired into the register port, and only Metal1 to Metal4 and
Via1 to Via3 change (physical specification, Release 1.5: the TIMEOUT range
held in metal). Release 1.4's slice is not touched. The figures below are
from the working build of commit 6ffa70b (new top DEF sha256 1923299f,
from release 1.4's top DEF sha256 54d46c28) unless a row says otherwise;
the release run that rebuilt everything from a clean checkout is in the
release run record (Release 1.5).

.. image:: metal_fix.png
   :width: 100%

The picture is ``make metal-picture`` on that layout: the wiring that the
fix added, coloured by layer (Metal1 brown, Metal2 blue, Metal3 green,
Metal4 red), the wiring that it removed in grey, the four clusters as
orange boxes (cluster 10 top right, cluster 9 right, cluster 7 left, cluster
8 top left) and the register port's ``access_wdata`` and ``cfg_timeout``
flops in purple. The long runs across the hub are nets of the table that
gained a pin and that the router laid again whole, such as
``access_wdata[11]`` to ``[15]`` on their way to cluster 9.

The edit table
--------------

``eco/metal/edits.csv`` (written by ``scripts/metal_plan.py``, made again
and compared by ``make metal-plan-check``) has 113 rows: every pin that
changes net, the 7 release pins included. It touches 81 nets, 35 of them
new. The gate network was checked against the clamp for all 65,536 values
before the table was written.

.. list-table:: Spares taken by cluster (at most 3 inv_2, 3 nand2_1, 3 nor2_1, 1 a21oi_1, 1 o21ai_1, 1 mux2_1, 1 buf_4)
   :header-rows: 1

   * - cluster
     - computes
     - spares taken
   * - 10
     - bits 10 to 6 all zero and all one
     - 1 inv_2, 3 nand2_1, 3 nor2_1, 1 a21oi_1, 1 o21ai_1, 1 buf_4
   * - 9
     - bits 15 to 11 all zero and all one
     - 1 inv_2, 3 nand2_1, 3 nor2_1, 1 a21oi_1, 1 o21ai_1, 1 buf_4
   * - 7
     - the clear, bits 5 and 3 to 0
     - 1 inv_2, 3 nand2_1, 2 nor2_1, 1 a21oi_1, 1 o21ai_1, 1 mux2_1
   * - 8
     - bits 5 and 4 not both set, bit 4, the revision
     - 1 inv_2, 2 nand2_1, 2 nor2_1, 1 mux2_1

The frozen figures against their goals
--------------------------------------

The goals were committed after the trial of the method (runs: Release 1.5:
trial of the metal-only method) and before the first sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
   * - rerouted nets
     - at most 81, the table's nets
     - 81
   * - sign-off power, virus window
     - at most 442.67 mW (release 1.4's 442.235 mW plus 0.1%)
     - 442.25 mW
   * - layers held: Via4, Metal5, TopVia1, TopMetal1; base layers
     - unchanged
     - unchanged (sign-off's ``frozen``, and ``make metal-gds-compare``)

``make metal-gds-compare`` finds the masks of the fix to be Metal1, Metal2,
Via1, Via2, Metal3, Via3 and Metal4, and every cell instance, base layer
and held layer as in release 1.4:

.. code-block:: text

   Via4.drawing              66/0    184078    184078         0      0  held
   Metal5.drawing            67/0    137414    137414         0      0  held
   TopVia1.drawing          125/0     75892     75892         0      0  held
   TopMetal1.drawing        126/0     12037     12037         0      0  held
   layers that differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0),
   Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0)
   GDS comparison: PASS in 14 s

Release 1.4 against release 1.5
-------------------------------

Each corner is timed on its own extraction. Sign-off's figures are from its
recording run of the figure checks on the new top (``runs/signoff.csv``,
``evb_metal``) and release 1.4's from its signed-off run; flat figures are
``make metal-scripts`` and ``make spare-scripts`` on the two layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - top setup, func and bist, slow / typical / fast
     - +0.261 / +1.202 / +1.695 ns
     - +0.223 / +1.202 / +1.695 ns
   * - top setup, shift, slow / typical / fast
     - +19.485 / +24.433 / +25.790 ns
     - +19.483 / +24.432 / +25.790 ns
   * - top hold, every mode, slow / typical / fast
     - +0.282 / +0.187 / +0.096 ns
     - +0.282 / +0.186 / +0.097 ns
   * - the clamp's paths (7 endpoints), slow corner setup / hold
     - none
     - +0.401 / +1.142 ns (``make metal-paths``, sign-off's extraction)
   * - the clamp's paths, fast corner setup / hold
     - none
     - +3.964 / +0.334 ns
   * - flat setup / hold, every mode
     - +0.208 / +0.105 ns
     - +0.155 / +0.104 ns
   * - flat insertion delay / skew of ``core_clk``, slow corner
     - 4.229 / 0.593 ns
     - 4.229 / 0.592 ns
   * - flat drop at 1.25 times virus power (limit 24 mV)
     - 19.40 mV
     - 19.40 mV VDD, 17.95 mV VSS
   * - sign-off power, virus window
     - 442.235 mW
     - 442.251 mW
   * - hand-off views against sign-off (0.15 ns)
     - +0.106 ns
     - +0.108 ns (``trg_bcid[0]``)
   * - correlation, slice / top (0.10 ns)
     - +0.008 / +0.014 ns
     - +0.008 / +0.014 ns
   * - spares in the hub
     - 640, all tied and open
     - 605 tied and open; every cluster keeps one of each kind

Every margin of the timing specification (0.10 ns of setup, 0.05 ns of
hold) holds. Setup at the top's slow corner fell by 38 ps, and flat setup
by 53 ps, on release paths from ``access_wdata`` registers to the monitor
counters (``access_wdata[12]`` in sign-off, ``access_wdata[6]`` flat):
the fix taps nine of those registers' outputs directly, and the branches of
200 to 290 um that it adds load them (``access_wdata[6]``'s output went
from its release load to 0.101 pF, with a slew of 0.64 ns).

Equivalence (sign-off's ``equiv`` with the patched synthesis and ``rtl``
with the patched RTL, and the project's own run), scan shift through all 20
chains, the four-state reset, memory BIST on the routed netlists, the ECC
bench, the views and the correlation all pass on the new top (``make
metal-scripts``), and so do their faulty cases (``make metal-scripts-bad``)
and the faulty roots (``make metal-root-bad``).

The spare check with the table passes (``make metal-spare-check``), and its
faulty cases fail as they must. Its notes list the clusters whose kept
spare of a kind the router cannot enter, or which sits on a tie with
wiring on Metal5 (``make metal-probe``; integration notes, Release 1.5):
of the four used clusters, cluster 8 keeps only a shut-in ``mux2_1``,
cluster 10 only a shut-in ``nand2_1`` and ``o21ai_1``, and cluster 7 keeps
only spares on such ties for five kinds.

What failed or went unchecked
-----------------------------

* The first full sign-off run of the new top, on the working build,
  passed every check it finished but ``lvs``, which found no record that
  the slice it holds is clean: the slice's report dated from before its GDS
  was streamed again (same content, new bytes). Three of its DRC runs were
  then killed for memory while other runs shared the machine, and the run
  was stopped. The slice was signed off again (``SIGNOFF PASS
  slice_spare``), and the release run signed both levels off afresh, with
  DRC and LVS clean (runs: Release run, Release 1.5).
* A second choice of spares, made after the probe so that every used
  cluster would keep a spare of each kind that the router can enter, moved
  the tree of bits 10 to 6 to cluster 6 and the revision to a NAND and an
  inverter. Routed and extracted, the clamp missed setup by 1.07 ns, since
  its taps lay four inverters deep in the write data's buffer tree, and
  taps taken nearer the registers made the router change a net outside the
  table. It was dropped, and the committed table of the trial stands.
* The spares that a later fix will find shut in are open (design review,
  M11), and so is the dead-end Metal4 wire of ``_01444_`` (M15).
* The goals hold on the table's own count of nets; a fix that needed a
  net outside the table would have failed the splice, which is how the
  method keeps the count.
