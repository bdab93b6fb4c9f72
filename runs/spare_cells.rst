Spare cells of release 1.4
==========================

Release 1.4 adds clusters of spare cells to both levels of release 1.2, so
that a later functional fix can be made in metal alone (physical
specification, Spare cells). The clusters are an ECO on the routed
databases: release 1.1's routed slice (DEF sha256 9385928f) and release
1.2's routed top (DEF sha256 c7b5cfd9). No release cell moves, changes size
or goes, and the releases' own scripts, settings and constraints are
unchanged, so make still rebuilds releases 1.1 and 1.2 byte for byte.

.. image:: spare_cells.png
   :width: 100%

The picture is ``make spare-picture`` on the layouts signed off below
(slice DEF sha256 41a68378, top DEF sha256 54d46c28). Each square is a
cluster's centre with the box of its cells, and each diamond its 250 um
reach. The slice's six SRAMs and the top's four slices and record SRAM are
drawn as boxes.

How the clusters were made
--------------------------

``make spares`` runs three steps at each level, then the release's final
stage and one timing view a corner:

#. ``flow/spare_dump.tcl`` reads the routed database: rows, macros, every
   cell with its box, and every clock net that drives registers, traced up
   to its port with the cells above it.
#. ``scripts/spare_plan.py`` finds the regions from the macros (the slice
   clock tree's regions in the slice, the hub between the slice rows less
   its channels at the top), counts their free sites, places the cluster
   centres for coverage, sizes each window from the free fraction around
   it, picks the sites, the ties and the clock leaves, and writes the
   edits.
#. ``flow/spare_apply.tcl`` removes the fill, locks every release cell,
   creates the clusters on their sites, connects ties and clocks, routes
   the new tie nets and the leaves that gained a flop (incremental global
   route, then the detailed router), places the fill again and writes the
   level.

The free sites were counted before the goals were written
(``runs/spare_sites_slice.txt`` and ``runs/spare_sites_evb.txt``). In the
slice 19.2% to 26.8% of each region is free, the channels least; in the
hub 54.3%.

.. list-table:: Free sites before the spares
   :header-rows: 1

   * - region
     - sites
     - free
     - longest free run (sites)
   * - slice logic band
     - 146,924
     - 23.1%
     - 131
   * - slice corridors, west and east
     - 47,933 and 47,996
     - 25.5% and 26.8%
     - 115 and 107
   * - slice open ends of strips 2 and 4
     - 26,250 and 27,094
     - 20.6% and 26.8%
     - 101 and 91
   * - slice ingress and reassembly channels
     - 57,058 and 82,196
     - 19.2% each
     - 134 and 89
   * - hub
     - 551,654
     - 54.3%
     - 954

The windows came out between 40 x 19 um (the hub's ends, nearly empty)
and 104 x 53 um (``spare_logic_4``, where a quarter of the sites is free
and 35-site runs for the flops are few), and the cells of a cluster span
29 x 15 um to 91 x 49 um. Coverage then moved six clusters
(``spare_logic_4`` and five of the hub's) by a few um towards their
farthest cells, after the windows' own moves had taken them away. The router saw 221 violations in the slice and 298 at the top after
the clusters' Metal1 went in, and cleared them all in its first passes.

The first layouts were not signed off. They had no fill, since the final
stage's fill step is the metal density fill and not the filler cells
(review, row S7); their tie nets carried their tie cells' names, which
sign-off's netlist reader refuses (S8); and at the top a 1x leaf buffer
with four spare flops and 250 um of wire broke the clock slew limit (S12,
0.192 ns against 0.15 ns). Each was mended in the flow and both levels were
built and signed off again; the figures below are those of the last build.

Sign-off
--------

Both levels pass sign-off with their own configurations
(``signoff/slice_spare.toml``, ``signoff/evb_spare.toml``), the locked
limits and the frozen tables against the releases' routed layouts:

.. code-block:: text

   SIGNOFF PASS slice_spare: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS evb_spare: 31 passed; not applicable: rebuilt, faults, record

The frozen figures against the goals. The size goals were committed before
the first run (commit 23db4bd), and the power goals, release 1.2's
recorded figures plus 0.5%, before any run had read a layout's power
(commit 87a4de4; the first run stopped at the netlist, row S8).

.. list-table::
   :header-rows: 1

   * - figure
     - slice goal
     - slice
     - top goal
     - top
   * - cells added
     - exactly 544
     - 544
     - exactly 640
     - 640
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0
     - 0
     - 0, 0, 0
   * - nets rerouted
     - at most 2,200
     - 303
     - at most 2,600
     - 427
   * - power (sign-off, virus window)
     - at most 102.40 mW
     - 102.18 mW
     - at most 442.88 mW
     - 442.23 mW

Fill is removed and placed again around the clusters, so its cells are not
compared. Neither level has decap cells. The reroutes came out well under
the goals, since the router took up only the nets next to the clusters'
new Metal1 shapes and the 25 and 26 leaves that gained a flop.

Figures held
------------

Release 1.2 against release 1.4, each corner on its own extraction. The
sign-off figures are those of the ``slice``, ``evb_eco``, ``slice_spare``
and ``evb_spare`` rows of ``runs/signoff.csv``. The flat figures of release
1.2 are those of its release run, and those of release 1.4 come from
``make spare-scripts`` on the signed-off layouts. The slice's spread is
``make slice-clock`` read on each slice for its figure alone (its targets
are release 1.3's).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - specification
     - release 1.2
     - release 1.4
   * - slice setup, func and bist, slow / typical / fast (ns)
     - 0.10 in hand
     - +0.214 / +1.062 / +1.415
     - +0.213 / +1.062 / +1.415
   * - slice hold, every mode, slow / typical / fast (ns)
     - 0.05 in hand
     - +0.404 / +0.240 / +0.143
     - +0.403 / +0.239 / +0.143
   * - slice shift setup, slow (ns)
     - 0.10 in hand
     - +24.001
     - +23.992
   * - top setup, func and bist, slow / typical / fast (ns)
     - 0.10 in hand
     - +0.261 / +1.203 / +1.696
     - +0.261 / +1.202 / +1.695
   * - top hold, every mode, slow / typical / fast (ns)
     - 0.05 in hand
     - +0.283 / +0.187 / +0.101
     - +0.283 / +0.187 / +0.096
   * - top shift setup, slow (ns)
     - 0.10 in hand
     - +19.511
     - +19.485
   * - flat setup / hold, every mode, slow and fast corners (ns)
     - met
     - +0.209 / +0.108
     - +0.208 / +0.105
   * - slice clock spread with the SRAM clock pins, slow corner (ns)
     - 0.55
     - 0.531
     - 0.539
   * - flat insertion delay and skew of ``core_clk``, slow corner (ns)
     - 5.1, 0.7
     - 4.220, 0.583
     - 4.229, 0.593
   * - flat drop at 1.25 times virus power, VDD / VSS (mV)
     - 24
     - 19.36 / 17.91
     - 19.40 / 17.94
   * - sign-off drop by level, slice / top
     - 0.4%, 1.2%
     - 0.164%, 0.681%
     - 0.164%, 0.684%
   * - sign-off power, slice / top (mW)
     - release 1.2's plus 0.5%
     - 101.90 / 440.68
     - 102.18 / 442.23
   * - bench power, virus run, typical corner: die / one slice / hub (mW)
     -
     - 442.9 / 103.3 / 29.8
     - 443.9 / 103.5 / 30.1
   * - hand-off view against sign-off, most optimistic (ns)
     - 0.15
     - +0.106 (``trg_bcid[0]``)
     - +0.106 (``trg_bcid[0]``)
   * - the flow's timing against sign-off, most optimistic, slice / top (ns)
     - 0.10
     - +0.009 / +0.014
     - +0.008 / +0.014
   * - spare cells, slice / top
     - about 1% of the level's cell area
     -
     - 544 cells, 6,848 um2 (1.1%) / 640 cells, 8,056 um2 (1.5%)

Equivalence of both netlists with the RTL (sign-off and ``make equiv-slice
equiv-evb``), the scan shift through every chain (4 in the slice, 20 at
the top), the four-state reset, memory BIST with release 1.2's patched
bench on the new routed netlists (``bist_done`` at 5,159 edges, every
placed fault caught), the ECC bench, the hand-off views against flat timing
and sign-off, and the correlation all ran on the new layouts and passed,
as did every faulty case of these scripts. The top's hold at the fast
corner fell by 5 ps and the flat clock's latest sink came 9 ps later, both
where the router took up clock and signal nets round the clusters; every
figure stays inside its limit.

The flat drop's hot spots are release 1.2's, each about 0.04 mV higher
from the spare flops' clock current (``make flat-ir``, virus run at 1.25
times power; release 1.2 from its release run in brackets):

.. code-block:: text

   net  place (um)            drop (mV)      level     local (mV)  nearest largest load
   VDD  (2947.44, 1534.68)    19.40 (19.36)  u_slice3  1.70        u_emitter.crc[2]
   VDD  (2947.44,  752.22)    19.40 (19.36)  u_slice2  1.70        u_emitter.crc[2]
   VDD  ( 927.36, 1980.72)    19.37 (19.33)  u_slice1  3.47        load_slew15000
   VDD  ( 927.36,  306.18)    19.36 (19.33)  u_slice0  3.47        load_slew15000
   VDD  (2936.40, 1610.28)    19.27 (19.23)  u_slice3  1.65        clkbuf_leaf_75_core_clk

No cluster stands within 130 um of these spots (Manhattan, from the
cluster's centre): the nearest is each west slice's ``spare_ingress_east_1``,
131 um from the spot at x = 927.36 um, and the east-edge spots are 167 to
243 um from ``spare_corridor_east_1`` and ``spare_logic_5``.

Spare check
-----------

``make spare-check`` passes at both levels, and its faulty cases fail as
they must (``make spare-check-bad``: no whole cluster on release 1.1's
slice or release 1.2's top; ``make spare-check-region-bad``: the slice
without its east corridor's clusters leaves 3,228 cells beyond 250 um, and
the top without the two clusters at the hub's east end 322). Excerpt:

.. code-block:: text

   slice evb_slice: 53124 cells, 53118 standard cells (22754 fill), 544 spares and ties in 17 clusters
   covered cells 29820, farthest u_parser.fifo_entry\[225\]$_DFFE_PN0P_ at (8.40, 689.85) um, 246.8 um from spare_corridor_west_1
   spare check: PASS
   top evb_top: 90819 cells, 90814 standard cells (58779 fill), 640 spares and ties in 20 clusters
   covered cells 27112, farthest u_monitor.g_slice\[0\].g_counter\[7\].count\[2\]$_DFF_PP0_ at (609.60, 958.23) um, 246.3 um from spare_hub_5
   outside the hub, left out of the rule: 4283 cells (2008 buffers and inverters, 1376 antenna diodes, 899 other logic)
   outside the hub, other logic: 11 beyond 250 um, farthest eco12_117 (sg13g2_a21oi_1) at (1494.96, 1778.49) um, 678.6 um from spare_hub_12
   spare check: PASS

The clusters' places and clock leaves are listed in the integration notes
(Release 1.4).

Open
----

- The coverage has 3.2 um of margin in the slice and 3.7 um at the top.
- The top's channels and periphery are outside the rule as planned, but
  they hold 899 logic cells other than buffers and diodes, 11 of them more
  than 250 um from a cluster (review, row S10).
- The spare flops at the hub's east end hang on leaves 420 to 520 um away,
  since every nearer leaf is gated or full (S9). Of the 26 hub leaves that
  took a spare flop, 18 now have 8 loads.
- One spare flop (``spare_reassembly_east_1_dff0``) hangs on a clock net
  that also feeds a buffer of the tree, so the register below that buffer
  came 10 ps later and the slice's spread rose from 0.531 to 0.539 ns,
  11 ps inside its 0.55 ns (review, row S13). The planner should take only
  nets whose loads are all registers; this was found after sign-off and
  was not changed.
- Release 1.3 is not built on: its slice keeps release 1.1's clusterless
  layout beneath a new tree, and a spare ECO of it was not made.
