Integration notes
=================

Europa-EVB is delivered as one hard block, ``evb_top``, in IHP SG13G2 at
160 MHz. Its four port slices and the hub are inside it and need no work
from the chip. This page gives what the chip needs to place the block,
supply it, clock it and time it against its views. The figures are those
of the layout of release 1.1, commit a11e065 (the slice placed four times
in the top), and each names the run that measured it; its clean-checkout
``make signoff`` repeated the sign-off, flat timing, clock, power and drop,
scan, BIST and views runs on the same layouts with the same figures (runs:
Release run). Pins and registers are described in Europa-EVB interface, and the
budgets are derived in the specification (Timing). Release 1.2, commit
ad01bec, changes the memory BIST controller by an ECO of that layout; the
section Release 1.2 gives what the chip sees of it, with the figures of its
own clean-checkout ``make signoff``. Release 1.4, commit 879ce26, adds
spare-cell clusters to both levels of release 1.2 (section Release 1.4).
Release 1.5, commit 6ffa70b, makes the register port hold the range of
``TIMEOUT``, as a metal-only ECO of release 1.4's routed top (section
Release 1.5). Release 1.6, commit 2b9183a, mends the reassembly
buffer's pairing, lays the slice out again and rewires the top's slice
clocks in metal (section Release 1.6). Release 1.7 adds antenna diodes to
release 1.6's routed top (section Release 1.7). Release 1.3 is not signed
off and is not the hand-off (section Release 1.3).

Both levels are signed off by the project's sign-off (``signoff run
signoff/slice.toml --record`` and ``signoff run signoff/evb.toml
--record``). On the layout of release 1.1 the slice passed every check that
applies to it, DRC and LVS clean, with setup +0.214 ns and hold +0.143 ns
over every mode and corner. The top's sign-off, with the slice signed off
beneath it, passed all 30 of its checks on the same layouts, DRC and LVS
clean, with a worst setup slack of +0.261 ns and a worst hold slack of
+0.083 ns over every mode and corner. Sign-off's DRC did not check metal density
at either level, so density over
the block is left to the chip's own DRC. Flat timing of both levels
together, on each corner's own extraction, leaves +0.209 ns of setup at the
slow corner and +0.085 ns of hold at the fast one over every mode (``make
flat-timing`` on the final stages of release 1.1).

Release 1.7
-----------

Release 1.7 is release 1.6 with antenna diodes at the top (specification,
Physical, Antenna protection). Release 1.6's merged GDS breaks the antenna
rule on seven gates of the top that the slices drive, up to 557 times the
gate area on Metal4 against 200, which the chip's own antenna check of the
merged block would find. What the chip sees changes as follows:

- The pins, pin order, outline, registers and behaviour at the ports are
  release 1.6's, and so are the slice's GDS, LEF and views.
- The top holds 949 more ``sg13g2_antennanp`` cells: beside each gate of
  the top that a slice drives, or beside the driving slice pin where the
  hub had no free site within 20 um of the gate, and beside each input pin
  of the hub's SRAM. ``rebuffer2696`` and ``rebuffer6733`` take size 2, and
  the nets that gained a diode, with others around them, 2,050 nets in
  all, are routed anew up to Metal5. TopVia1 and TopMetal1 are unchanged.
- The top's views are written into ``build/antenna/evb/final``, one corner
  to a session. ``make antenna-scripts`` writes the hand-off set into
  ``build/antenna/root_signed/build/views``, but it has not run on release
  1.7, so the set and its flat timing, drop and correlation figures are not
  yet measured; the figures below for release 1.6 are of release 1.6's top.
- In the working build of commit 8008b59 the top passes sign-off with its
  own configuration (``SIGNOFF PASS evb_antenna``, 32 checks, DRC and LVS
  clean) over release 1.6's slice, with setup +0.128 ns and hold +0.078 ns
  over every mode and corner, 441.69 mW in the virus window and a static
  drop of 0.685% on VDD. The stricter antenna deck finds no marker on the
  merged GDS. No clean-checkout ``make signoff`` has run on release 1.7.

Release 1.6
-----------

Release 1.6 is release 1.5 with the reassembly buffer's pairing mended
(specification, Reassembly buffer), so that every fixed fragment length
from 30 to 45 payload words runs at full rate. The slice is laid out
again, and the top is release 1.5's with a metal-only edit of its slice
clocks (specification, Physical, Release 1.6). What the chip sees changes
as follows:

- The pins, registers and behaviour at the ports are release 1.5's.
  ``CONFIG`` still reads 0x0108 (revision 1), because the register port is
  not touched.
- With fragment lengths that vary, the rate is below full rate and the
  links are held back: with 38 to 45 payload words at random, about
  39,534 Mb/s on average and at least 39,250 Mb/s over any 100,000 cycles,
  as measured, and down to 38,478 Mb/s over 10,000 cycles (specification,
  Fragment limits). Upstream buffering sized for full rate should allow
  for these dips.
- The slice's GDS, LEF, netlist and views are new. Its outline, pins, pin
  order, macro plan and power grid are release 1.1's, and its LEF is
  release 1.4's but for the antenna figures of its pins. It keeps release
  1.4's 17 spare clusters, planned again on the new layout.
- In the top, the clock pins of slices 0 and 1 take the leaf net ahead of
  the five delay buffers that release 1.1 put before them, and those of
  slices 2 and 3 the first buffer's output, because the new slice's
  registers take their clock 0.514 ns later. Only wiring up to Metal5
  differs from release 1.5's top. The base layers, TopVia1, TopMetal1, the
  pins, the outline and every cell's place and size are release 1.5's, and
  the delay buffers past each new tap stay in place without load. The
  hub's spare clusters are release 1.5's.

The views of the new slice are written into
``build/rate/tree/build/spare/slice/final``, those of the top into
``build/rate/evb/final``, and ``make rate-scripts`` writes the hand-off set
into ``build/rate/root/build/views``. In the working build of commit
2b9183a the new slice passes sign-off with its own configuration
(``SIGNOFF PASS slice_rate``, 30 checks, DRC and LVS clean) with setup
+0.193 ns and hold +0.082 ns, and the top over it (``SIGNOFF PASS
evb_rate``) with setup +0.118 ns and hold +0.078 ns, over every mode and
corner. Flat timing of the top with its four slices leaves +0.102 ns of
setup and +0.082 ns of hold, the flat clock reaches its latest pin at 4.183
ns with 0.547 ns of skew at the slow corner, the flat drop at 1.25 times
virus power is 19.80 mV, and the views are at most +0.108 ns better than
sign-off (runs: Release 1.6: pairing across fragments). The release's
clean-checkout ``make signoff`` passed at commit 89f4286 on the same
layouts, byte for byte (runs: Release run, Release 1.6).

Release 1.5
-----------

Release 1.5 is release 1.4 with the range of ``TIMEOUT`` held by the
register port, wired from the hub's spare cells in metal alone
(specification, Emission, and Physical, Release 1.5: the TIMEOUT range
held in metal). What the chip sees changes as follows:

- A write to ``TIMEOUT`` of 0 to 47 stores 48, and one of 0xFFF1 to
  0xFFFF stores 0xFFF0. A read returns the stored value, and the reset
  value stays 0x0200. Up to release 1.4 every value is stored as written.
- ``CONFIG[15:8]`` holds the revision: 1 from release 1.5, 0 up to release
  1.4. ``CONFIG`` therefore reads 0x0108.
- Only the masks of Metal1 to Metal4 and Via1 to Via3 differ from release
  1.4's, so a chip whose base masks are made can take the fix. The base
  layers, Via4, Metal5, TopVia1 and TopMetal1 are release 1.4's, and so
  are the pins, pin order, outline, grid, clock tree, scan chains,
  constraints, every cell's place and size, and the slice.

The views of the top are written into ``build/metal/evb/final``, on
release 1.4's slice views in ``build/spare/slice/final``, and ``make
metal-scripts`` writes the hand-off set into ``build/metal/root/build/views``.
The new top passes sign-off with its own configuration (``SIGNOFF PASS
evb_metal``, 33 checks, DRC and LVS clean) in the clean-checkout ``make
signoff`` of commit 6ffa70b, with setup +0.223 ns and hold +0.097 ns over
every mode and corner, and the paths through the fix at +0.401 ns of setup
and +0.334 ns of hold. Flat timing of the top with its four slices leaves
+0.155 ns of setup and +0.104 ns of hold, the flat drop at 1.25 times
virus power is 19.40 mV, and the views are at most +0.108 ns better than
sign-off (runs: Release 1.5: the TIMEOUT range held in metal).

The fix takes 35 spares from hub clusters 7 to 10 and wires them on new
nets named ``metal_SIGNAL``. The spares that it uses and their nets are
the rows of ``eco/metal/edits.csv``. The table below gives what each of
those clusters has left for the next fix. Every cluster keeps its two
flops, its ``xor2_1`` and its ``xnor2_1``, and the other 16 hub clusters
and the 17 of the slice are whole.

.. list-table:: Spares left in the clusters that release 1.5 uses, with those taken in brackets
   :header-rows: 1

   * - cluster
     - centre (um)
     - ``inv_2``
     - ``nand2_1``
     - ``nor2_1``
     - ``a21oi_1``
     - ``o21ai_1``
     - ``mux2_1``
     - ``buf_4``
   * - ``spare_hub_7``
     - 1046, 1052
     - 3 (1)
     - 1 (3)
     - 2 (2)
     - 1 (1)
     - 1 (1)
     - 1 (1)
     - 2 (0)
   * - ``spare_hub_8``
     - 1061, 1231
     - 3 (1)
     - 2 (2)
     - 2 (2)
     - 2 (0)
     - 2 (0)
     - 1 (1)
     - 2 (0)
   * - ``spare_hub_9``
     - 1350, 1050
     - 3 (1)
     - 1 (3)
     - 1 (3)
     - 1 (1)
     - 1 (1)
     - 2 (0)
     - 1 (1)
   * - ``spare_hub_10``
     - 1336, 1236
     - 3 (1)
     - 1 (3)
     - 1 (3)
     - 1 (1)
     - 1 (1)
     - 2 (0)
     - 1 (1)

Not every spare left can be taken as it stands. ``make metal-probe``
found 16 spare outputs of release 1.4's hub shut in under other nets'
wires, so that the router cannot enter them, and 35 spares with an input
on a tie that has wiring on Metal5, which a fix must trim rather than route
again. They are listed in ``eco/metal/unusable.txt``, and the spare check
notes every cluster whose kept spare of a kind is one of them. Of the
clusters above, the ``mux2_1`` that ``spare_hub_8`` keeps and the
``nand2_1`` and ``o21ai_1`` that ``spare_hub_10`` keeps are shut in, and
``spare_hub_7`` keeps only spares on such ties for five kinds. A later fix
should count these out and take the next clusters.

Release 1.4
-----------

Release 1.4 is release 1.2 with clusters of spare cells added to both
levels, so that a later functional fix can be made in metal alone
(specification, Physical, Spare cells). Both levels pass sign-off with
their own configurations (``SIGNOFF PASS slice_spare`` and ``evb_spare``),
and a clean checkout of commit 879ce26 passed ``make signoff`` with every
project script. Against release 1.2 the top's hold at the fast corner is
+0.096 ns (+0.101), the slice's clock spread 0.539 ns (0.531), and sign-off's
power 102.18 mW in the slice and 442.23 mW at the top (101.90 and 440.68);
every other figure stays inside its limit, as the run record's table
shows (runs: Spare cells of release 1.4). Pins, pin order, outline, grid,
scan chains, constraints and every release cell's place and size are
release 1.2's. The views are in ``build/spare/slice/final`` and
``build/spare/evb/final``, and ``make spare-scripts`` writes the hand-off
set into ``build/spare/root/build/views``.

Each cluster holds 2 ``sg13g2_sdfrbpq_1``, 4 ``sg13g2_inv_2``, 4
``sg13g2_nand2_1``, 4 ``sg13g2_nor2_1``, 2 ``sg13g2_a21oi_1``, 2
``sg13g2_o21ai_1``, 2 ``sg13g2_mux2_1``, 1 ``sg13g2_xor2_1``, 1
``sg13g2_xnor2_1`` and 2 ``sg13g2_buf_4``, with 7 ``sg13g2_tielo`` and 1
``sg13g2_tiehi``. A cell is named ``CLUSTER_KINDn`` (kinds ``dff``,
``inv``, ``nand``, ``nor``, ``aoi``, ``oai``, ``mux``, ``xor``, ``xnor``,
``buf``, ``lo``, ``hi``), and a tie's net ``CLUSTER_loN_out`` or
``CLUSTER_hi0_out``. Every spare input is on a tie of its cluster, every
output is open, and each flop's ``RESET_B`` is on the ``tiehi``. Each flop
is clocked from the free-running ``core_clk`` leaf named below, so a fix
that uses it needs no clock edit. To use a spare, take its input off the
tie net, connect it and its output in metal, and keep the cluster's other
spares on their ties; a spare flop keeps its clock. Cells and ties are
``dont_touch``, and the DEF holds them ``FIXED``.

The slice has 17 clusters, one in every region of its clock tree, and the
hub 20, in two rows of 10. Every standard cell of the slice and of the hub
lies within 250 um of a whole cluster (246.8 um at most in the slice and
246.3 um in the hub). The top's periphery and channels are outside that
rule: 11 logic cells there lie farther, the farthest ``eco12_117`` of
release 1.2's fix at 679 um (runs: Spare cells of release 1.4).

.. list-table:: Spare clusters of the slice (``make spare-check``)
   :header-rows: 1
   :widths: 30 18 16 36

   * - cluster
     - centre (um)
     - cells span (um)
     - clock leaves of its flops
   * - ``spare_corridor_east_1``
     - 1385, 533
     - 82 x 42
     - ``clknet_leaf_588_core_clk``, ``clknet_leaf_596_core_clk``
   * - ``spare_corridor_east_2``
     - 1428, 170
     - 59 x 23
     - ``clknet_leaf_516_core_clk``
   * - ``spare_corridor_west_1``
     - 67, 501
     - 47 x 26
     - ``clknet_leaf_142_core_clk``
   * - ``spare_corridor_west_2``
     - 48, 170
     - 69 x 38
     - ``clknet_leaf_121_core_clk``
   * - ``spare_ingress_east_1``
     - 947, 184
     - 51 x 34
     - ``clknet_leaf_521_core_clk``, ``clknet_leaf_525_core_clk``
   * - ``spare_ingress_west_1``
     - 392, 173
     - 54 x 38
     - ``clknet_leaf_166_core_clk``, ``clknet_leaf_170_core_clk``
   * - ``spare_ingress_west_2``
     - 701, 167
     - 43 x 26
     - ``clknet_leaf_387_core_clk``, ``clknet_leaf_391_core_clk``
   * - ``spare_logic_1``
     - 146, 817
     - 45 x 38
     - ``clknet_leaf_202_core_clk``, ``clknet_leaf_226_core_clk``
   * - ``spare_logic_2``
     - 479, 874
     - 46 x 38
     - ``clknet_leaf_288_core_clk``
   * - ``spare_logic_3``
     - 719, 796
     - 44 x 26
     - ``clknet_leaf_331_core_clk``
   * - ``spare_logic_4``
     - 1028, 816
     - 91 x 49
     - ``clknet_leaf_451_core_clk``, ``clknet_leaf_456_core_clk``
   * - ``spare_logic_5``
     - 1292, 814
     - 44 x 23
     - ``clknet_leaf_484_core_clk``
   * - ``spare_reassembly_east_1``
     - 761, 543
     - 67 x 38
     - ``clknet_leaf_350_core_clk``, ``clknet_leaf_407_core_clk``
   * - ``spare_reassembly_east_2``
     - 1064, 541
     - 51 x 30
     - ``clknet_leaf_578_core_clk``
   * - ``spare_reassembly_west_1``
     - 434, 504
     - 47 x 26
     - ``clknet_leaf_343_core_clk``
   * - ``spare_strip2_end_1``
     - 1163, 291
     - 85 x 42
     - ``clknet_leaf_562_core_clk``
   * - ``spare_strip4_end_1``
     - 336, 674
     - 65 x 30
     - ``clknet_leaf_250_core_clk``, ``clknet_leaf_251_core_clk``

.. list-table:: Spare clusters of the top (``make spare-check``)
   :header-rows: 1
   :widths: 30 18 16 36

   * - cluster
     - centre (um)
     - cells span (um)
     - clock leaves of its flops
   * - ``spare_hub_1``
     - 162, 1051
     - 29 x 15
     - ``clknet_own12421``
   * - ``spare_hub_2``
     - 162, 1236
     - 29 x 15
     - ``clknet_own12421``
   * - ``spare_hub_3``
     - 450, 1050
     - 30 x 19
     - ``clknet_leaf_35_core_clk_trunk_5_out``
   * - ``spare_hub_4``
     - 463, 1229
     - 44 x 23
     - ``clknet_leaf_34_core_clk_trunk_5_out``, ``clknet_leaf_66_core_clk_trunk_5_out``
   * - ``spare_hub_5``
     - 761, 1053
     - 74 x 42
     - ``clknet_leaf_81_core_clk_trunk_5_out``
   * - ``spare_hub_6``
     - 754, 1241
     - 77 x 38
     - ``clknet_leaf_87_core_clk_trunk_5_out``
   * - ``spare_hub_7``
     - 1046, 1052
     - 38 x 23
     - ``clknet_leaf_96_core_clk_trunk_5_out``
   * - ``spare_hub_8``
     - 1061, 1231
     - 85 x 42
     - ``clknet_leaf_100_core_clk_trunk_5_out``, ``clknet_leaf_101_core_clk_trunk_5_out``
   * - ``spare_hub_9``
     - 1350, 1050
     - 40 x 15
     - ``clknet_leaf_159_core_clk_trunk_5_out``, ``clknet_leaf_181_core_clk_trunk_5_out``
   * - ``spare_hub_10``
     - 1336, 1236
     - 34 x 23
     - ``clknet_leaf_183_core_clk_trunk_5_out``, ``clknet_leaf_185_core_clk_trunk_5_out``
   * - ``spare_hub_11``
     - 1632, 1044
     - 40 x 15
     - ``clknet_leaf_140_core_clk_trunk_5_out``, ``clknet_leaf_141_core_clk_trunk_5_out``
   * - ``spare_hub_12``
     - 1632, 1237
     - 40 x 23
     - ``clknet_leaf_224_core_clk_trunk_5_out``, ``clknet_leaf_226_core_clk_trunk_5_out``
   * - ``spare_hub_13``
     - 1947, 1040
     - 31 x 30
     - ``clknet_leaf_122_core_clk_trunk_5_out``
   * - ``spare_hub_14``
     - 1917, 1236
     - 39 x 23
     - ``clknet_leaf_121_core_clk_trunk_5_out``, ``clknet_leaf_122_core_clk_trunk_5_out``
   * - ``spare_hub_15``
     - 2224, 1055
     - 53 x 30
     - ``clknet_leaf_128_core_clk_trunk_5_out``
   * - ``spare_hub_16``
     - 2221, 1225
     - 40 x 30
     - ``clknet_leaf_130_core_clk_trunk_5_out``, ``clknet_leaf_133_core_clk_trunk_5_out``
   * - ``spare_hub_17``
     - 2525, 1050
     - 56 x 26
     - ``clknet_leaf_130_core_clk_trunk_5_out``, ``clknet_leaf_131_core_clk_trunk_5_out``
   * - ``spare_hub_18``
     - 2499, 1240
     - 55 x 38
     - ``clknet_leaf_132_core_clk_trunk_5_out``
   * - ``spare_hub_19``
     - 2812, 1051
     - 33 x 15
     - ``clknet_leaf_138_core_clk_trunk_5_out``
   * - ``spare_hub_20``
     - 2809, 1236
     - 29 x 15
     - ``clknet_leaf_134_core_clk_trunk_5_out``


Release 1.3
-----------

Release 1.3 is release 1.2's top with a new port slice beneath it. The
slice's clock tree is built again by region, on release 1.1's placement,
so that no clock net runs round an SRAM strip (Europa-EVB specification,
Physical, Slice clock tree by region). Its function, pins, pin order,
outline and supply straps are release 1.1's, and so are the sizes of the
cells on its port nets. What the chip sees of the slice changes as
follows:

- The slice's own clock spread falls from 0.531 to 0.309 ns at the slow
  corner, and its mean register latency rises by 0.037 ns (1.478 ns against
  1.441 ns), inside the 0.05 ns that the top's buffers at the slice clock
  pins allow.
- The ``core_clk`` pin's capacitance is 53 fF at the slow corner as before,
  59 fF at the fast one against 47 fF.
- The timing views are made again on the new layout. Input pins on long
  internal wires read up to 50 fF more capacitance (``trs_record[36]``
  163 fF against 115 fF at the slow corner), which the top's sign-off on
  the new views includes.
- The slice's netlist has two more clock gates, copies of
  ``clockgate$_485`` and ``clockgate$_486`` for registers across strip 2,
  with the same enables; the scan chains are unchanged.

The top's DEF, netlist and constraints are release 1.2's files. Its GDS is
streamed again with the new slice's GDS (``make region-top``), and its
timing views are made again on the new slice's views, in
``build/region/evb/final``. The slice's are in
``build/region/slice/final``, and ``make region-scripts`` writes a hand-off
set of both into ``build/region/root/build/views``.

The chip should not take these views. The slice's sign-off is open on its
power goal (105.8 mW against 99.8 mW), and the top passes sign-off on it
with +0.095 ns of setup and +0.046 ns of hold, under the 0.10 and 0.05 ns
that the timing specification asks for. The top's view reads the east
output budgets 0.22 ns lower than on release 1.2, -0.110 ns at
``tx1_data[7]`` with the budgets' drivers where sign-off reads +0.355 ns,
since the slice's output registers are clocked later in the new tree (runs:
Slice clock tree by region).

Release 1.2
-----------

Release 1.2 is an ECO of release 1.1's routed top that changes the memory
BIST controller, and nothing else the chip sees but what follows. A run of
BIST now ends with a closing read, so that a collar that made no compares
reads as failed (Europa-EVB specification, Memory BIST, Closing step):

- ``bist_done`` rises 5,159 ``core_clk`` edges after the release of
  ``core_rst_n``, 17 later than in release 1.1.
- A slice whose collar made no compares reads as all six of its bits failed
  in ``BIST_RESULT``, with ``bist_fail`` high. A working collar reports the
  March's result as before.
- Core scan chain 16 is two flops longer (1,292), for the controller's two
  new registers.

The ECO adds 152 cells to the hub and removes 14, and its run record
pictures where they lie (runs: Release 1.2 ECO). Pins, outline, supply bars
and the slice are unchanged: the ECO's sign-off found no change of ports,
pin shapes, pin order or outline against release 1.1's top, and the slice's
views are release 1.1's. The abstract differs from release 1.1's only in
the antenna areas of pins whose nearby wires the router moved. The hand-off
set of release 1.2 is written by ``make eco-scripts`` into
``build/eco/root/build/views`` (``evb`` and ``slice``), with the same files
and manifest as below.

.. list-table:: Release 1.2 against release 1.1, the same runs on each layout (release runs of commits a11e065 and ad01bec)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - run
   * - sign-off of the top, setup and hold
     - +0.261, +0.083 ns
     - +0.260, +0.101 ns
     - ``signoff/evb.toml``, ``signoff/evb_eco.toml``
   * - flat setup and hold, every mode
     - +0.209, +0.085 ns
     - +0.209, +0.108 ns
     - ``make flat-timing``
   * - ``core_clk`` insertion (max) and skew, slow corner
     - 4.218, 0.585 ns
     - 4.220, 0.583 ns
     - ``make clock-latency``
   * - power, ``virus`` run, typical corner
     - 442.8 mW
     - 442.9 mW
     - ``make power-runs``
   * - flat drop at 1.25 times virus power, judged
     - 19.36 mV
     - 19.36 mV
     - ``make flat-ir``
   * - timing view against sign-off, most optimistic port
     - +0.111 ns
     - +0.106 ns (``trg_bcid[0]``)
     - ``make views-compare``
   * - ``bist_done``
     - 5,142 edges
     - 5,159 edges
     - ``make bist``

The tables below give release 1.1's layout, as their titles say. Release
1.2 changes the hub only around the controller, and its runs above, which
read the same reports, stay within a few picoseconds of release 1.1 except
where the ECO repaired hold to its derived margin.

Outline and pins
----------------

The block is a rectangle of 2,971.20 x 2,286.90 um (6.795 mm2), long side
east-west, as its abstract ``evb_top.lef`` from ``make views`` gives it. It
uses every layer up to TopMetal1, and its abstract blocks Metal1 to
TopMetal1 over the whole outline. TopMetal2 belongs to the chip.

Inside the outline the slices stand in two rows of two, with the hub
between the rows. The hub is filled with its routes, mostly on Metal5, and
the record SRAM at its west end and the shifter's region at its centre lie
under them (``make readme-picture`` on the routed top of release 1.1, with
the slices drawn as their abstracts and the supply straps hidden).

Signal pins lie on the edges at the positions below, unchanged from
release 1.0. The positions are pin centres along the edge, read from the
same abstract and from the routed DEF of the top of release 1.1. The link
and serializer pins sit on Metal3 at a 0.84 um pitch, level with the hub in
the middle of the west and east edges. All other pins sit on Metal4 at a
0.96 um pitch.

.. list-table:: Signal pins, the layout of release 1.1
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - position (um)
   * - west
     - ``rx0_*``, ``rx2_*``, ``rx3_*``, ``rx1_*``, from south to north
     - 296
     - Metal3
     - y = 1,019.76 to 1,267.56
   * - east
     - ``tx2_*``, ``tx0_*``, ``tx1_*``, ``tx3_*``, from south to north
     - 296
     - Metal3
     - y = 1,019.76 to 1,267.56
   * - south
     - ``core_clk``, ``core_rst_n``
     - 2
     - Metal4
     - x = 4.80 and 5.76
   * - south
     - ``trg_valid``, ``trg_event``, ``trg_bcid``, ``trg_type``, ``trg_busy``
     - 46
     - Metal4
     - x = 1,464.00 to 1,507.20
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 81
     - Metal4
     - x = 1,447.20 to 1,524.00
   * - north, west end
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` 0 to 7
     - 18
     - Metal4
     - x = 4.80 to 21.12
   * - north, east end
     - ``bist_mode``, ``bist_done``, ``bist_fail``, ``scan_in`` and
       ``scan_out`` 8 to 19
     - 27
     - Metal4
     - x = 2,941.44 to 2,966.40

Supply
------

The supply pins are four TopMetal1 bars, 8.5 um wide, along the north and
south edges from x = 1 to 2,970.2 um. VDD lies outside, 1 to 9.5 um from
the edge, and VSS inside, 11.5 to 20 um from it. The chip feeds each rail
from TopMetal2 at six taps, three on each bar. The taps stand in pairs, a
VSS tap 12 um east of each VDD tap, and each pair is centred on W/6, W/2 or
5W/6 of the die width. The block's drop is solved from these twelve points,
and sign-off takes the same points (specification, Physical design, Power
grid).

The bench's power-virus run is made in two payload orders. At the typical
corner it draws 442.82 mW with the words in pairs and 383.59 mW with
alternating words, which is 369.0 mA and 319.7 mA at 1.2 V. The sustained
run draws 401.81 mW (``make power-runs`` on the final netlists of release
1.1). The drop budget applies at 1.25 times virus power, and ``make
flat-ir`` on the same layout solves both orders at that load, which is
461.3 mA in pairs and 399.6 mA alternating. The table gives each tap's
current in the pairs order, the heavier of the two and the one that the
run judges. The run does not report the alternating order's tap currents.
The solve is linear, so at virus power itself each tap carries its figure
divided by 1.25, which the last column gives.

.. list-table:: Supply taps on TopMetal1 and their current, the layout of release 1.1
   :header-rows: 1

   * - net
     - taps (x, y in um)
     - 1.25 x virus, pairs (mA a tap)
     - virus power, pairs (mA a tap)
   * - VDD
     - (489.20, 5.25) and (489.20, 2,281.65)
     - 78
     - 62
   * - VDD
     - (1,479.60, 5.25) and (1,479.60, 2,281.65)
     - 76
     - 61
   * - VDD
     - (2,470.00, 5.25) and (2,470.00, 2,281.65)
     - 77
     - 62
   * - VSS
     - (501.20, 15.75) and (501.20, 2,271.15)
     - 79
     - 63
   * - VSS
     - (1,491.60, 15.75) and (1,491.60, 2,271.15)
     - 76 and 75
     - 61 and 60
   * - VSS
     - (2,482.00, 15.75) and (2,482.00, 2,271.15)
     - 76
     - 61

Inside the block the static drop may reach 2% of the supply (24 mV) from
the taps, for the VDD drop and the VSS rise alike, at 1.25 times virus
power. The run judges the order with the higher drop, which is now the
pairs order. It reads 19.36 mV on VDD and 17.91 mV on VSS, and the
alternating order 17.92 mV at worst on either net. The sustained run at
1.25 times its own power (418.6 mA) reads 17.73 mV and 16.36 mV. The
chip's own drop up to the taps comes on top of this and is the chip's to
budget.

Clocks
------

``core_clk`` (160 MHz) enters at the south-west corner and ``reg_clk``
(40 MHz) in the middle of the north edge. The two are asynchronous, and the
block times no path between them other than by a maximum delay of one core
period. Each has its own tree inside the block. The specification allows
5.1 ns from the ``core_clk`` pin to any flop or SRAM clock pin, and 0.7 ns
of skew among them. Of the skew, 0.55 ns belongs inside the slice, SRAM
clock pins included, and 0.15 ns to the top (specification, Timing, Clock
insertion delay and skew).

The table gives the arrival at every sink, measured flat with the slices'
netlists inside, the functional constraints read and the pins driven by
``sg13g2_buf_4`` (``make clock-latency`` on the final stages of release
1.1). ``core_clk`` has 25,937 sinks, 25,887 flops and 50 SRAM clock pins,
and ``reg_clk`` has 119 flops. Both levels are read on each corner's own
extraction as sign-off extracts them, with the capacitance times 1.12 at
the slow corner and 0.88 at the fast one and the vias at the technology
LEF's resistance.

.. list-table:: Insertion delay and skew, the layout of release 1.1 (ns)
   :header-rows: 1

   * - clock
     - corner
     - late min / mean / max
     - early min / mean / max
     - skew, late (early)
   * - ``core_clk``
     - slow
     - 3.634 / 3.915 / 4.218
     - 3.288 / 3.542 / 3.817
     - 0.585 (0.529)
   * - ``core_clk``
     - typical
     - 2.361 / 2.533 / 2.759
     - 2.136 / 2.292 / 2.496
     - 0.398 (0.360)
   * - ``core_clk``
     - fast
     - 1.640 / 1.759 / 1.934
     - 1.484 / 1.592 / 1.750
     - 0.295 (0.267)
   * - ``reg_clk``
     - slow
     - 0.816 / 0.821 / 0.826
     - 0.738 / 0.743 / 0.747
     - 0.010 (0.009)
   * - ``reg_clk``
     - typical
     - 0.528 / 0.532 / 0.534
     - 0.478 / 0.481 / 0.483
     - 0.006 (0.006)
   * - ``reg_clk``
     - fast
     - 0.366 / 0.369 / 0.372
     - 0.331 / 0.333 / 0.336
     - 0.005 (0.005)

Counted from each slice's clock pin, the slices' flops and SRAM clock pins
lie within 0.534 ns of one another at the slow corner (0.494 ns for the
flops alone), inside the slice's 0.55 ns. The remaining 0.051 ns of the
flat skew is the top's, against its 0.15 ns. At the slow corner the
latest sinks are the registers that take the SRAMs' read data in slice 3,
and the earliest are the trigger record's SRAM clock pins in the hub.

Port budgets
------------

Every input is timed as driven by ``sg13g2_buf_4`` and every output as
loading 10 fF. Each budget is an input or output delay counted from the
clock arrival of one reference register. The constraints pick the register
nearest the mean clock arrival of the top's own registers, since sign-off
reads the slices by their timing views. The chip's registers on a port
should therefore be clocked at about that arrival, which the table of
reference registers below gives. The minimum delay is 0 ns on every port.
An input may then change as soon as the block's registers are clocked, and
a chip register clocked with them meets hold on its own.

The table gives the worst slack of each group in the functional mode, setup
at the slow corner and hold at the fast one, the worse corner for each. The
first figure is the top's sign-off run above, which times the slices by
their timing views on its own parasitics. The second is flat timing of both
levels on the ``make views`` netlists and corner parasitics, counted from
sign-off's reference register (``make views-compare``, runs with the
budgets' drivers, on the views of the layout of release 1.1).

.. list-table:: Port budgets and their worst slack, the layout of release 1.1 (ns)
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget, ``func`` and ``bist``
     - budget, ``shift``
     - setup slack, sign-off / flat
     - hold slack, sign-off / flat
   * - west
     - ``rxP_data``, ``rxP_flags``, ``rxP_valid`` in
     - ``core_clk``
     - 2.5
     - 8
     - +0.689 / +0.663
     - +0.105 / +0.112
   * - west
     - ``rxP_ready`` out
     - ``core_clk``
     - 2.5
     - 8
     - +0.920 / +0.718
     - +0.690 / +0.589
   * - east
     - ``txP_data``, ``txP_flags``, ``txP_valid`` out
     - ``core_clk``
     - 2.8
     - 8
     - +0.607 / +0.396
     - +0.609 / +0.510
   * - east
     - ``txP_ready`` in
     - ``core_clk``
     - 2.8
     - 8
     - +0.713 / +0.687
     - +0.100 / +0.107
   * - south
     - ``trg_valid``, ``trg_event``, ``trg_bcid``, ``trg_type`` in
     - ``core_clk``
     - 3.4
     - 8
     - +0.292 / +0.290
     - +0.176 / +0.163
   * - south
     - ``trg_busy`` out
     - ``core_clk``
     - 3.4
     - 8
     - +0.915 / +0.758
     - +0.552 / +0.497
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in
     - ``reg_clk``
     - 12.5
     - 12.5
     - +8.536 / +8.511
     - +0.297 / +0.294
   * - north
     - ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 12.5
     - 12.5
     - +9.645 / +9.637
     - +0.327 / +0.315
   * - north ends
     - ``scan_*``, ``test_mode``, ``bist_*``
     - ``core_clk``, ``reg_clk`` for chain 19
     - 20% of the period
     - 20% of the period
     - see below
     - see below

At the inputs the two runs agree within 0.026 ns. At the outputs flat
timing reads up to 0.211 ns less than sign-off, the most at ``txP_data``
for setup. Each trigger input has a buffer beside its pin and a repeater
where the central channel meets the hub, and the worst of them,
``trg_bcid[5]``, has +0.292 ns of setup at sign-off and +0.290 ns in flat
timing.

The test pins are not part of these runs. In the ``shift`` mode,
``scan_en`` is timed as an input with the test pins' budget and meets setup
by 19.436 ns at the slow corner, at the ``SCE`` pins of slice 3's clock
gates, in flat timing on each corner's own extraction (``make flat-timing``
on the final stages of release 1.1). The top's sign-off gives +19.521 ns
from ``scan_en`` to slice 3's ``scan_en`` pin. None of the test pins' paths
is among the ten worst boundary paths for hold in flat timing. At sign-off
their worst hold slack is +0.174 ns, from ``scan_in[18]`` into the hub at
the fast corner.

The table gives the registers that sign-off counted the budgets from at
the slow and fast corners, and flat timing and the views comparison count
from the same register in each mode and corner. The arrival is the
register's clock arrival in the top's sign-off run, midway between its
early and late arrival. On release 1.0 the flat run had picked its own
register, clocked 0.19 ns earlier than sign-off's.

.. list-table:: Reference register of the budgets at sign-off, ``func`` mode, the layout of release 1.1 (ns)
   :header-rows: 1

   * - clock
     - corner
     - register
     - arrival
   * - ``core_clk``
     - slow
     - ``u_monitor.g_slice[2].g_counter[1].count[23]``
     - 3.672
   * - ``core_clk``
     - fast
     - ``u_shifter.input_word[164]``
     - 1.639
   * - ``reg_clk``
     - slow
     - ``u_reg_port.reg_rdata[0]``
     - 0.778
   * - ``reg_clk``
     - fast
     - ``u_reg_port.hold_wdata[3]``
     - 0.350

With the block's Liberty view there is no register to refer to, so the
budgets are given from the clock pin. Add the register's late arrival to an
input's maximum delay and its early arrival to the minimum delay, and
subtract the early arrival from an output's maximum delay and the late one
from its minimum delay. Without input drivers, as the views are written,
the views comparison clocks the slow corner's register 3.672 ns late and
3.323 ns early. For example, ``rx0_data`` at the slow corner then gets
2.5 + 3.672 = 6.172 ns of maximum input delay against ``core_clk`` at the
block's pin.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own clock domain, so the chip needs no timing
relation between a reset and either clock. The constraints bound each reset
net inside the block to one period of its clock. Each reset must be held
for at least the lengths below (specification, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ports while it acts
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``reg_clk`` cycles
     - ``rxP_ready`` and ``txP_valid`` low, ``trg_busy`` high, accepts
       ignored, ``reg_ack`` withheld
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 8 ``core_clk`` cycles
     - ``reg_ack`` low, ``reg_rdata`` zero

Either reset may act alone. ``core_rst_n`` also samples ``bist_mode``.

Scan and memory BIST
--------------------

For scan shift, ``scan_en`` and ``test_mode`` are held high and both clocks
run at 25 MHz. ``scan_en`` opens every clock gate, and ``test_mode``
bypasses the reset synchronizers, so the reset pins then act directly on
the flops and must stay high while shifting. A capture cycle starts when
``scan_en`` falls, and the fall must reach every scan flop and clock gate
within one 40 ns period, which the ``shift`` constraints check. A bit
shifted in at ``scan_in`` leaves at ``scan_out`` after as many clocks as its
chain has flops. The lengths below are those that ``make scan-shift``
found on the routed netlists of release 1.1 in its release run, where it
passed on all 20 chains, as it had on release 1.0 with the same lengths. In
release 1.2 chain 16 has 1,292 flops, and ``make eco-scripts`` passed the
shift on all 20 chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 15, four in each slice (slice *s* on ``scan_in[4s+3:4s]``)
     - ``core_clk``
     - 1,376
   * - 16, 17, 18 in the hub
     - ``core_clk``
     - 1,290, 1,290, 1,291
   * - 19 in the register port
     - ``reg_clk``
     - 119

Memory BIST runs March C- over all 25 SRAMs at 160 MHz, first with a solid
background and then with a checkerboard. It is started as follows.

#. Hold ``scan_en`` and ``test_mode`` low and ``bist_mode`` high.
#. Assert ``core_rst_n`` for at least its minimum length, and release it.
   The block samples ``bist_mode`` while the reset is asserted.
#. ``bist_done`` rises exactly 5,159 ``core_clk`` edges after the release
   in release 1.2 (5,142 in release 1.1), 32.2 us at 160 MHz. ``bist_fail``
   is then high if any SRAM failed or any collar made no compares, and
   ``BIST_RESULT`` holds a fail bit for each SRAM. A collar that made no
   compares sets all six bits of its slice.
#. Leave BIST with another core reset with ``bist_mode`` low.

The edges are those of the BIST testbench (Europa-EVB verification,
Memory BIST with placed faults). ``make bist`` met 5,142 on the RTL and
the routed netlists of release 1.1 in its release run, and 5,159 on the
patched RTL and the ECO's routed netlists of release 1.2. The ports take nothing during
BIST, and ``bist_done`` and ``bist_fail`` hold until the next core reset.

What the chip must provide
--------------------------

- TopMetal2 taps onto the supply bars at the twelve points above, VDD and
  VSS side by side, each able to carry the current in the table.
- TopMetal2 over the block kept to the kit's wide-line rule (TM2.bR). Where
  one of two TopMetal2 lines is wider than 5 um and they run side by side
  for more than 50 um, they must stand at least 5 um apart. The block has
  no TopMetal2, so the rule concerns the chip's own lines above it.
- No routing of the chip's own on TopMetal1 or below over the block.
- A driver at least as strong as ``sg13g2_buf_4`` on each input, at most
  10 fF on each output, and each port's delay outside the block within its
  budget.
- ``core_clk`` and ``reg_clk`` with the periods of the specification, and
  the resets, scan and BIST sequences above.

Hand-off views
--------------

``make views`` builds the final stage of both levels if needed and writes
the hand-off set into ``build/views/evb``, with the slice's own set in
``build/views/slice`` for a flat run of the chip. Each folder has a
``manifest.txt`` that gives every file with its checksum and how it was
made. Use these files rather than those of the final stage folders, whose
netlist leaves out the antenna diodes that its SPEF names. A missing or
empty file, an unmerged GDS or an SDC that does not time as its source
fails the target. The set described here was written from the slice and
top of the layout of release 1.1.

.. list-table:: Hand-off views of ``evb_top``, the layout of release 1.1
   :header-rows: 1

   * - file
     - contents
     - how it is made
   * - ``evb_top.gds``
     - layout with the slices, SRAMs and cells merged
     - copied from the final stage, and checked that each of the 56
       masters of the netlist has a cell with geometry
   * - ``evb_top.lef``
     - abstract with the supply bars as the pins of VDD and VSS
     - copied from the final stage
   * - ``evb_top_slow.lib``, ``evb_top_typ.lib``, ``evb_top_fast.lib``
     - timing view of each corner
     - written from the routed database on that corner's parasitics, one
       corner at a time, from the constraints for views (no input drivers),
       the slices read by their own views of the same set
   * - ``evb_top.v``
     - netlist, the slices as instances of ``evb_slice``
     - written from the routed database without fill cells and with the
       antenna diodes that the parasitics name
   * - ``evb_top_slow.spef``, ``evb_top_typ.spef``, ``evb_top_fast.spef``
     - parasitics of the top
     - extracted with the platform's rules and the technology LEF's via
       resistance, their capacitance times 1.12 at the slow corner and
       0.88 at the fast one, the factors of sign-off's corners
   * - ``evb_top_func.sdc``, ``evb_top_shift.sdc``, ``evb_top_bist.sdc``
     - constraints of each mode
     - the sign-off constraints with the files that they source inlined,
       and each budget's reference register named as the constraints pick
       it at the slow corner on the views' parasitics
       (``u_shifter.input_word[259]`` for ``core_clk``,
       ``u_reg_port.hold_wdata[10]`` for ``reg_clk``). Each copy is timed
       against its source, and all 1,539 figures agree

The registers named in the SDC files are not those that sign-off picked at
the slow corner (Port budgets). Sign-off clocks them 4 ps and 1 ps from its
own picks, so the budgets move by no more than that.

The timing view against flat timing
-----------------------------------

At the slow, typical and fast corners, in the functional mode, ``make
views-compare`` times the ports of ``evb_top`` once with the corner's view
as a single instance and once flat, with both netlists and their
parasitics. Both runs count the budgets from sign-off's reference register
of that corner. The view's budgets are given from the clock pin plus that
register's arrival in the flat run, as in Port budgets above. Every data
port is compared for setup and hold at every corner. The tables give the
worst port of each group in flat timing, for setup at the slow corner and
for hold at the fast one, and the largest difference over the group for
either check at any corner, the view's slack minus flat slack.

The judged runs leave out the input drivers, as the views are written, and a
view fails when it is more than 20 ps more optimistic than flat timing at
any port. At no input does the view read more than 6 ps more optimistic
than flat timing. At every output it reads 21 to 217 ps pessimistic, the
most at ``trg_busy`` for setup at the slow corner, because the view takes
no credit for the clock path that the launching register shares with the
reference register.

.. list-table:: View against flat timing, no input drivers, views of the layout of release 1.1 (ns)
   :header-rows: 1

   * - edge
     - ports
     - setup, slow, flat / view
     - hold, fast, flat / view
     - largest view minus flat
   * - west
     - ``rxP_*`` in
     - +0.862 / +0.868
     - +0.103 / +0.099
     - +0.006
   * - west
     - ``rxP_ready``
     - +0.718 / +0.581
     - +0.589 / +0.528
     - -0.061
   * - east
     - ``txP_*`` out
     - +0.396 / +0.259
     - +0.510 / +0.449
     - -0.060
   * - east
     - ``txP_ready``
     - +0.794 / +0.800
     - +0.098 / +0.095
     - +0.006
   * - south
     - ``trg_*`` in
     - +0.353 / +0.353
     - +0.150 / +0.150
     - 0.000
   * - south
     - ``trg_busy``
     - +0.758 / +0.541
     - +0.497 / +0.396
     - -0.099
   * - north
     - ``reg_*`` in
     - +8.572 / +8.572
     - +0.284 / +0.284
     - 0.000
   * - north
     - ``reg_ack``, ``reg_rdata``
     - +9.637 / +9.579
     - +0.315 / +0.287
     - -0.021

With ``sg13g2_buf_4`` on every input, as the budgets assume, the view holds
each pin's wire as one lumped capacitance that the driver sees without the
wire's resistance in front of it, which moves the view by tens of
picoseconds at long input nets and at ``core_clk``. These runs are reported
and not judged. They read the view up to 92 ps optimistic for setup at
``rx0_data[17]``, 91 ps at ``tx3_ready`` and 86 ps at ``trg_event[22]``,
and 31 ps for hold at ``rx3_data[2]``, all at the slow corner. A chip timed
on the view should keep 0.1 ns of margin at its inputs, or time the block
flat.

.. list-table:: View against flat timing, ``sg13g2_buf_4`` on every input, views of the layout of release 1.1 (ns)
   :header-rows: 1

   * - edge
     - ports
     - setup, slow, flat / view
     - hold, fast, flat / view
     - largest view minus flat
   * - west
     - ``rxP_*`` in
     - +0.663 / +0.746
     - +0.112 / +0.072
     - +0.092
   * - west
     - ``rxP_ready``
     - +0.718 / +0.465
     - +0.589 / +0.554
     - -0.034
   * - east
     - ``txP_*`` out
     - +0.396 / +0.143
     - +0.510 / +0.476
     - -0.033
   * - east
     - ``txP_ready``
     - +0.687 / +0.773
     - +0.107 / +0.067
     - +0.091
   * - south
     - ``trg_*`` in
     - +0.290 / +0.376
     - +0.163 / +0.127
     - +0.086
   * - south
     - ``trg_busy``
     - +0.758 / +0.425
     - +0.497 / +0.423
     - -0.074
   * - north
     - ``reg_*`` in
     - +8.511 / +8.512
     - +0.294 / +0.292
     - +0.002
   * - north
     - ``reg_ack``, ``reg_rdata``
     - +9.637 / +9.569
     - +0.315 / +0.287
     - -0.022

The faulty case, a copy of the slow view whose ``tx0_data`` leaves up to
4 ns early, must fail the comparison at those pins
(``make views-compare-bad``).

The timing view against sign-off
--------------------------------

``make views-compare`` also holds the view to the top's own sign-off, port
by port, in the functional mode at the slow, typical and fast corners.
Sign-off times the slices by their views and drives every input with
``sg13g2_buf_4``, so the view is read here from the runs with that driver.
For an input we take the worst slack of the sign-off paths that start at
the pin, and for an output the sign-off slack at the pin itself. At no port
may the view read more than 0.15 ns better than sign-off, for setup or
hold (``VIEWS_SIGNOFF_TOLERANCE``, derived in the specification, Timing,
Hand-off views). A missing sign-off report, a slack line that cannot be
read and an edge that has no sign-off figure at all fail the run as well.

The table gives the worst slack of each edge, setup at the slow corner and
hold at the fast one, and the largest difference of view minus sign-off at
any of the three corners. The view and flat figures come from the runs
with the budgets' drivers, as in the second table above. The target writes
this table into ``build/views/compare/signoff.rst``, titled with the run
that ``VIEWS_SIGNOFF_RUN`` names.

.. Generated by scripts/compare_signoff.py rst from the signoff_ports.tsv of make views-compare

.. list-table:: View, flat timing and sign-off, worst slack of each edge, the layout of release 1.1 (ns)
   :header-rows: 1

   * - edge
     - ports
     - setup, slow, view / flat / sign-off
     - hold, fast, view / flat / sign-off
     - largest view minus sign-off, setup / hold
   * - west
     - ``rxP_*`` in
     - +0.746 / +0.663 / +0.689
     - +0.072 / +0.112 / +0.105
     - +0.077 / +0.045
   * - west
     - ``rxP_ready``
     - +0.465 / +0.718 / +0.920
     - +0.554 / +0.589 / +0.690
     - -0.198 / -0.136
   * - east
     - ``txP_*`` out
     - +0.143 / +0.396 / +0.607
     - +0.475 / +0.510 / +0.609
     - -0.191 / -0.128
   * - east
     - ``txP_ready``
     - +0.773 / +0.687 / +0.713
     - +0.067 / +0.107 / +0.100
     - +0.069 / -0.029
   * - south
     - ``trg_*`` in
     - +0.376 / +0.290 / +0.292
     - +0.127 / +0.163 / +0.176
     - +0.111 / -0.041
   * - south
     - ``trg_busy``
     - +0.425 / +0.758 / +0.915
     - +0.423 / +0.497 / +0.552
     - -0.206 / -0.129
   * - north
     - ``reg_*`` in
     - +8.512 / +8.511 / +8.536
     - +0.292 / +0.294 / +0.297
     - +0.003 / -0.003
   * - north
     - ``reg_ack``, ``reg_rdata``
     - +9.569 / +9.637 / +9.645
     - +0.287 / +0.315 / +0.327
     - -0.030 / -0.028

On the layout of release 1.1 no port is beyond the tolerance, for setup
or hold, at any corner. At the south inputs the view reads +0.376 ns for
setup at the slow corner, flat timing +0.290 ns and sign-off +0.292 ns,
all at ``trg_bcid[5]``. The largest gap of view minus sign-off there, and
at any port, is +0.111 ns at ``trg_bcid[0]``, inside the tolerance, so the
trigger inputs need no more care than the other inputs. For hold
the view reads at most 0.045 ns better than sign-off, at ``rx3_data[2]``.

At the outputs the view reads up to 0.49 ns worse than sign-off for setup
at the slow corner (``trg_busy``; ``tx1_data[16]`` +0.143 ns in the view,
+0.396 ns in flat timing, +0.607 ns at sign-off). Between flat timing and
the view lies the shared clock path that the view cannot credit (above).
Between flat timing and sign-off, about 0.22 ns, lies sign-off's own
reading: its timer counts each output budget from the reference register's
late clock arrival (1.05 derate, 3.856 ns at the slow corner, 0.183 ns
after the nominal mean that the budgets name), where the router, which
times flat and writes the view, counts from the early one and credits the
shared clock path (runs: Timing correlation with sign-off, The outputs'
pessimistic tail traced). The chip times against the view, which is the
harshest of the three.

Sign-off's report gives only the worst path at each endpoint. At the
register port the worst path into the registers that capture address and
write data starts at ``reg_req``, so the report has no path from 45 of the
46 north inputs for setup, and from 36 to 42 of them for hold. Such a port
is held by its edge, the worst view slack of the edge against sign-off's
worst. Held that way, the view reads the north inputs at most 0.003 ns
better than sign-off.
