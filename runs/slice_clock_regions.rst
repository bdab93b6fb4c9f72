Slice clock tree by region
==========================

Release 1.3 builds the slice's clock tree again on release 1.1's placed
slice, by region (specification, Physical, Slice clock tree by region). The
layout is ``make views-region`` at commit 2cb6b8d, 6 router threads, routed
DEF sha256 b183d149. Synthesis, floorplan, pins, macro plan, grid, scan
chains and placement are release 1.1's. The new stages run in a variant of
the slice's flow (``build/region/slice``), and the release's own stages and
files are left as they are.

Results
-------

Each figure is taken on the corner's own extraction (``make slice-clock``,
``make clock-strips``, ``make slice-power-groups``, and sign-off of
``signoff/slice_region.toml`` with ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
     - target
   * - spread of flops and SRAM clock pins, slow / typical / fast (ns)
     - 0.531 / 0.348 / 0.244
     - 0.309 / 0.211 / 0.154
     - 0.30 at the slow corner (missed)
   * - mean register latency, slow / typical / fast (ns)
     - 1.441 / 0.918 / 0.618
     - 1.478 / 0.947 / 0.651
     - within 0.05 of release 1.1's
   * - insertion delay inside the slice, slow (ns)
     - 1.729
     - 1.593
     - 2.2
   * - slowest edge on the tree, slow (ns)
     - 0.362, at 440 of 10,484 tree pins over 0.15
     - 0.132
     - 0.15
   * - SRAM leads over their capture registers, slow (ns)
     - 0.172 to 0.277
     - 0.148 to 0.224
     - about 0.10
   * - clock nets over a strip, or round one
     - 2 over, 16 round
     - none
     - none
   * - SRAM read paths, setup slack at sign-off (ns)
     - +0.209
     - +0.127
     - 0.10
   * - paths across regions, setup slow / hold fast (ns)
     -
     - +0.230 / +0.152
     - 0.10 / 0.05
   * - sign-off setup / hold, every mode (ns)
     - +0.214 / +0.143
     - +0.127 / +0.113 (recovery of ``core_rst_n`` +0.095)
     - 0.10 / 0.05
   * - sign-off ``power_mw``, virus window, typical corner (mW)
     - 101.9
     - 105.8
     - 99.8 (missed)
   * - clock tree buffers, their power (mW)
     - 1,629, 10.28
     - 1,873, 13.87
     -
   * - hold buffers, their power (mW)
     - 2,783, 1.66
     - 2,379, 1.38
     -
   * - standard-cell area (um2)
     - 613,342
     - 637,110
     -

The power groups come from one script (``scripts/slice_power_groups.tcl``)
on both layouts and one bench window, each on its own typical extraction
(``make slice-power-groups``). Sign-off reads each slice about 0.43 mW
lower than that script (101.90 and 105.81 mW):

.. list-table:: Power groups in the virus window (mW)
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.3
   * - clock (tree buffers and gates)
     - 13.63
     - 17.23
   * - sequential
     - 31.19
     - 30.83
   * - combinational
     - 18.71
     - 19.41
   * - macro
     - 38.79
     - 38.78
   * - total
     - 102.32
     - 106.24

The tree
--------

.. image:: slice_clock_regions.png
   :alt: Clock wires of the routed slice by region over its SRAMs

The picture is ``make region-picture`` on the layout above: the trunk, the
padding and the SRAM branches in black, the logic band's subtrees in blue,
the context table's in purple, the corridors' in green, the strip ends' in
cyan, the reassembly channel's in red and the ingress channel's in orange,
the trees behind the clock gates in grey, and the SRAMs in pale grey. No
clock wire crosses a strip.

Twelve roots carry the regions: the logic band in thirds, the context
table's 8 gates that clock other gates, both corridors, the open ends of
strips 2 and 4, and both halves of each channel, divided at x = 543.6 um and
911.6 um between the macros' ends. The trunk has two ``sg13g2_buf_16``
stages from the pin to each mouth. The balance put 41 padding buffers in
front of the roots and on the SRAM branches on placement estimates and
46 on the detailed routes::

    [INFO FLW-0978] routed: regions centred at 1.624 ns for a mean arrival of 1.441 ns
    [INFO FLW-0979] routed: 4 of 6 roots and branch ends kept a new size
    [INFO FLW-0993] clock balance on routed: 46 padding buffers in the tree, mean arrival 1.472 ns ...

By region at the slow corner, mean arrival and spread (ns): logic west,
centre and east 1.486, 1.430, 1.456 (0.124, 0.085, 0.102), context gates
1.524 (0.143), corridors west and east 1.441, 1.450 (0.148, 0.160), strip
ends 4 and 2 1.504, 1.464 (0.078, 0.115), reassembly west and east 1.524,
1.453 (0.097, 0.189), ingress west and east 1.500, 1.564 (0.074, 0.060).

What went wrong on the way
--------------------------

Each trunk or root stage costs 0.12 to 0.16 ns at the slow corner. The first
tree, with trunk buffers every 250 um and a buffer at each mouth ahead of
the root, reached its registers at 1.96 ns on placement estimates, against
the 1.44 ns that the top was tuned to. The trunk now has two stages, and
each root stands at the middle of its sinks.

The tree builder left the clock gates' outputs unbuffered when only the
region nets were given to it, with edges up to 0.87 ns at their registers.
The trees behind the gates are now built first. A gate that drove the 16x
buffer that the builder put up to 80 um away still had a 0.29 ns edge; that
buffer now stands beside the gate at the smallest size that holds both
edges. The builder then put the 16x into over a hundred leaves and behind
most gates, which cost 3 mW, so the 16x is barred while it builds.

On the global routes the tree builder's nets of one region read up to
0.2 ns later than on the detailed routes, and a balance made there padded
every other region up to it. The regions are balanced on placement
estimates and on the extracted detailed routes only.

The layout's constraints drive the clock pin through a 4x cell, which made
the tree read 0.105 ns later than the views' constraints on one layout and
0.169 ns on the next, more than the 0.05 ns that the latency must hold. The
balance now measures from the trunk's first outputs and adds their delay
with a sharp edge (0.108 ns).

One clock net joined a gate at the ingress channel's west mouth to three
registers across strip 2, so ``clockgate$_485`` and ``clockgate$_486`` each
have a copy on the far side. Five capture registers lay across a strip from
their SRAM and took its read path round the strip (+0.039 ns at the slow
corner); they are placed beside their SRAM.

The first sign-off of the top on the new slice failed its electrical
check: two slice outputs (``trq_valid``, ``shf_out_word[4]``) had half the
capacitance limit of release 1.1's, since the repairs of the new tree had
sized their drivers down (``output2149`` from 2x to 1x), and the top's nets
on them carry 440 fF against 300 fF. After the routed repair each cell on a
port net now takes the size that release 1.1's routed slice gives it
(42 of 516 cells changed), which leaves the repair and the clock figures as
they were.

The top on the new slice
------------------------

Release 1.2's top is signed off again with the new slice's views beneath
it (``signoff/evb_region.toml``): ``SIGNOFF OPEN evb_region``, 29 checks
passed and ``levels`` open, since the slice's sign-off is open. The first
run failed ``electrical`` on the slice outputs' capacitance limits (see
above). The project's scripts passed on the new layouts in the patched copy
(``make region-scripts``, 397 s):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - sign-off of the top, setup / hold (ns)
     - +0.260 / +0.101
     - +0.095 / +0.046
   * - flat setup / hold, every mode (ns)
     - +0.209 / +0.108
     - +0.087 / +0.051
   * - flat ``core_clk`` insertion / skew, slow, typical, fast (ns)
     - 4.220 / 0.583, 2.759 / 0.396, 1.935 / 0.294
     - 4.111 / 0.474, 2.674 / 0.311, 1.886 / 0.245
   * - flat drop at 1.25 times virus power, judged (mV)
     - 19.36
     - 20.27
   * - power, ``virus`` and ``sustained`` runs (mW)
     - 442.9, 401.9
     - 459.7, 417.7
   * - timing view against sign-off, most optimistic port (ns)
     - +0.106 (``trg_bcid[0]``)
     - +0.106 (``trg_bcid[0]``)

The drop's highest spots stay at the east edge of the east slices
(2950.80, 1602.72 and 2950.80, 684.18 um), now beside a leaf of the east
corridor's subtree, 0.9 mV higher than in release 1.2.

The top's worst setup path runs from ``u_trigger_record.record[36]`` through
an inverter that drives the ``trs_record`` inputs of the slices; the new
slice's view reads those inputs with up to 49 fF more wire inside the slice
(163 fF at ``trs_record[36]``, 115 fF in release 1.1), on the same port
cells. The hold at ``tx3_ready`` into slice 3 lost 0.055 ns to the new tree's
later capture clock at its register.

Open
----

- The spread misses 0.30 ns by 9 ps. The padding buffers part the regions
  in steps of about 0.15 ns, and the leads that the read paths need put the
  SRAM clock pins at the bottom of the range. With a lead of 0.10 ns alone
  the spread was 0.279 ns and the read paths missed their margin (+0.069
  ns); with up to 0.04 ns more, 0.294 ns and +0.049 ns.
- Power rose 3.9 mW, where the target asked for 2.1 mW less. The clock
  group is most of it: the leaves drive the context and store gates' clock
  pins, and the released tree is held to 0.10 ns edges, which takes 805
  leaves. Every tree buffer at its smallest size for 0.12 ns edges drew
  101.5 mW but spread the slice by 0.39 ns and came 0.20 ns late; the
  builder held to 1x to 4x drew 103.2 mW and spread by 0.44 ns.
- The recovery check of ``core_rst_n`` at ``u_ingress.u_store.read_even[1]``
  has +0.095 ns at sign-off, 5 ps under the 0.10 ns margin. The reset net
  runs from the pin round the strips to the ingress channel through 22
  buffers (2.6 ns), as the repairs built it, and the ECO's repair left it
  there.
- Hold buffers fell by 404, the clock tree grew by 244 buffers.
- The top's setup (+0.095 ns) and hold (+0.046 ns) pass sign-off but lack
  the timing specification's 0.10 and 0.05 ns, and the top's hand-off view
  reads the east output budgets 0.22 ns lower than on release 1.2
  (-0.110 ns at ``tx1_data[7]`` with budget drivers, +0.355 ns at sign-off),
  since the slice's output registers are clocked later.

Outcome
-------

Release 1.3 is not signed off, and release 1.2 stays the hand-off. The
slice's sign-off is open on its power goal (105.8 mW against 99.8 mW), the
top on it passes with +0.095 ns of setup and +0.046 ns of hold where the
timing specification asks for 0.10 and 0.05 ns, its hand-off view reads
the east outputs at -0.110 ns with budget drivers, and ``make signoff`` of
the release never ran from a clean checkout.

The power goal asked for 2.1 mW under release 1.1's 101.9 mW, and no
sizing of the tree reached it. The smallest buffers that hold 0.12 ns edges
gave 101.5 mW by the power-groups script, with the spread at 0.39 ns, and
removing hold buffers could not make up the rest, since all of those in
release 1.1's slice drew 1.66 mW. The tree itself grew by 244 buffers
(1,873 against 1,629), and its buffers' power by 3.6 mW (13.87 against
10.28 mW), more than the whole cut. Two ways were not tried: a tree with
fewer buffers above the leaves, and the clock gates' subtrees split by
region.
