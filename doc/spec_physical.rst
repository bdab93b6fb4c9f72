Physical design
---------------

The block is laid out in two levels. The slice ``evb_slice`` is placed and
routed once and used four times as a hard block, and the top ``evb_top``
places the four copies in two rows with its own logic, the hub, in a band
between the rows. Signals are routed on Metal2 to Metal5, the supply grid
uses Metal5 and TopMetal1, and TopMetal2 is left to the chip. The outline
follows from the synthesized cell area, and ``flow/floorplan.py`` writes it
into ``flow/outline.mk``, from which both levels and the floorplan check take
their sizes.

Outline
~~~~~~~

The 7 mm2 outline is the chip's allocation for the block, and it binds. A
slice is sized for 62% standard-cell utilization of its placeable area: its
synthesized cells, every flop counted as its scan twin, fill 62% of the
slice outline less its six SRAMs and their keep-outs. The keep-out is the
band of cut rows around a macro, 2 um beside it and 4 um above and below.
Escape channels and corridors between the strips hold cells and count as
placeable. This is the density at which the slice is placed and routed,
so it is the figure that the utilization target governs. Counted with the
macros in, the frozen RTL could not meet the outline at 62%: its cells
average 27 um2 (30% of them scan flops of 63.5 um2) and the kit's SRAMs take
1.958 mm2, so the slices alone would need 7.04 mm2 before any hub, channel
or periphery. Both measures are reported below, so that nothing rests on
the reading.

With ``CONTEXTS`` = 8 a slice has 18,542 cells of 0.501 mm2 (scan flops
counted) and six SRAMs of 0.472 mm2, 0.507 mm2 with their keep-outs. At
62% the cells need 0.808 mm2 of placeable area, so a slice needs 1.315 mm2.
The outline generator then picks the slice width: the fewest TopMetal1
strap pitches (57.12 um, slice plus central channel) whose corridors beside
the widest strip are at least 100.8 um and whose 1.3:1 die leaves the hub
at least the 340.2 um that routing needs. The slice height follows from the
area in whole rows, and the hub takes the rest of the die's height. For
example, 25 pitches would give a slice 1,398.24 um wide with 96 um
corridors, so the slice is 26 pitches less the channel, 1,455.36 um.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - how it is found
   * - slice
     - 1,455.36 x 903.42
     - 26 strap pitches less the central channel, then 62% standard-cell
       utilization in whole rows
   * - hub
     - 2,940.48 x 370.44
     - full core width; the rest of the 1.3:1 die, at least 340.2 from
       global routing of the top (runs: Hub height at the new die width)
   * - central channel
     - 29.76 wide
     - at most 30
   * - channels between slices and hub
     - 28.35 high
     - at most 30, and hub plus both channels in whole rows
   * - periphery, west and east
     - 15.36
     - at least 15, holds the test routes
   * - periphery, north and south
     - 26.46
     - at least 25, holds the supply bars, in whole rows
   * - die
     - 2,971.20 x 2,286.90 (6.795 mm2, 1.299:1)
     - 2 slices + channel + periphery in each direction, height in whole
       rows nearest 1.3:1

.. list-table:: Utilization of the slice, both measures
   :header-rows: 1

   * - stage
     - standard cells over the placeable area
     - cells and SRAMs over the outline
   * - synthesized (planned)
     - 62.0% of 808,290 um2
     - 74.0%
   * - placed
     - 66.4%
     - 76.7%
   * - routed
     - 75.9%
     - 82.5%

The placed and routed figures are those of release 1.1 (``make
check-floorplan``); release 1.0 had routed at 74.3% and 81.5%, before its
ECO saw the vias' real resistance and added repair and hold buffers. The global placer needs a target density above
the cells' share of the free area, so the slice is placed at a density of
0.68. The slice routed with no violation at this density, and
global routing of the placed slice left 1,700 tracks of overflow in
the east corridor beside the reassembly strips, which detailed routing
closed (runs: Slice at the new outline). A hub of 340.2 um at this die
width overflowed global routing by 6,135 tracks across its centre, against
1,904 at 370.44 um, most of them in the central channel north of the hub.

Slice macro plan
~~~~~~~~~~~~~~~~

The slice's pins are all on its north edge, which faces the hub, so its six
SRAMs lie in four strips along the south edge with the logic above them. A
256x64 (784.48 um) is wider than half the slice, so each strip holds one
256x64, and each 256x32 shares a strip with one. All signal pins of an SRAM
lie on one long edge, and the macro blocks Metal1 to Metal4 over itself, so
a strip's pins must face open space. We pair the even and odd macros of
each buffer face to face across a channel, which holds the buffer's capture
registers and ECC logic, and stand the two middle strips back to back.

.. list-table::
   :header-rows: 1

   * - strip
     - west end
     - east end
     - orientation
     - pins face
     - y (um)
   * - 4
     - open logic
     - reassembly odd
     - R0
     - south, into the reassembly channel
     - 593.46
   * - 3
     - reassembly check
     - reassembly even
     - MX
     - north, into the reassembly channel
     - 340.20
   * - 2
     - ingress odd
     - open logic
     - R0
     - south, into the ingress channel
     - 219.24
   * - 1
     - ingress even
     - ingress check
     - MX
     - north, into the ingress channel
     - 3.78

The ingress channel is 94.5 um high and the reassembly channel 132.3 um,
since the reassembly channel also opens to the logic band and carries its
traffic. Corridors at both ends of the strips take what the widest strip
leaves of the width, (1,455.36 - 784.48 - 416.64 - 4.8) / 2 = 124.32 um, and
lead the channels up to the logic band. Macros in one strip stand 4.8 um
apart. The strips and channels take the lowest 714.42 um of the slice and
leave a logic band of 189 um towards the hub. The ingress buffer therefore lies near the link pins at the west end
and the reassembly buffer reaches the serializer pins at the east end through
the open east corridor.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - layer, pitch
   * - slice
     - north, west end
     - ``rx_*``
     - Metal4, 1.92 um
   * - slice
     - north, middle
     - counters, contexts, record lookup, ``credit_out``, ``shf_out_word``,
       ``core_clk``, ``core_rst_n``, ``slot_*``, ``shf_in_word``, ``credit_in``,
       ``cfg_*``, ``bist_*``, scan
     - Metal4, 1.92 um
   * - slice
     - north, east end
     - ``tx_*``
     - Metal4, 1.92 um
   * - top
     - west, level with the hub
     - ``rx0_*``, ``rx2_*``, ``rx3_*``, ``rx1_*`` from south to north
     - Metal3, 0.84 um
   * - top
     - east, level with the hub
     - ``tx2_*``, ``tx0_*``, ``tx1_*``, ``tx3_*`` from south to north
     - Metal3, 0.84 um
   * - top
     - south, at the central channel
     - ``trg_*``
     - Metal4, 0.96 um
   * - top
     - south, west corner
     - ``core_clk``, ``core_rst_n``
     - Metal4, 0.96 um
   * - top
     - north, at the central channel
     - ``reg_*``
     - Metal4, 0.96 um
   * - top
     - north, west end
     - ``scan_en``, ``test_mode``, ``scan_in``/``scan_out`` 0 to 7
     - Metal4, 0.96 um
   * - top
     - north, east end
     - ``bist_mode``, ``bist_done``, ``bist_fail``, ``scan_in``/``scan_out`` 8 to 19
     - Metal4, 0.96 um

The slices block every signal layer, so the top's link and serializer pins
lie in the band of the hub and its channels. The ports of the west slices
(0 and 1) are at the ends of the west group, close to their slices' link
pins, and those of the east slices cross the hub in its middle. The north
slices are mirrored about the x axis (MX), which keeps the order of their
pins from west to east.

The record SRAM (256x48) stands in the hub at mid-height with its pins
facing north, at the hub's west end, 10 um past the east end of the west
slices' link pins (x = 190.08 um). There it covers the least of the west
slices' middle pins (x = 380 to 1,104 um), whose shifter, record and
counter wires have to pass it. Further east, and at the centre, global
routing overflowed at its ends. The shifter's flops, and the unnamed
cells that connect only to them, are held in a region across the full hub
height at the die's centre, sized for 35% density (1,274 to 1,697 um), so
that the 16 shifter paths of the four slices are equally long; without it
the placer put the shifter at the hub's east end.

Clock
~~~~~

``core_clk`` enters at the south-west corner. Its trunk runs along the south
periphery and up the central channel to the hub's centre, and from there to
the four slice clock pins and the hub's registers. The hub's registers are
balanced to the slices' internal latency, since the shifter paths run
between them.

The periphery has no rows, so the pin's wire runs unbuffered along it for
1.6 mm to the foot of the central channel. Six ``sg13g2_buf_16`` then stand
in the channel, at its foot, at a quarter, half and three quarters of the
way up, at the hub's south edge and at the hub's centre, placed by the
clock tree stage's hook before the tree is built. The tree builder takes the
70 clock gates' outputs and ``reg_clk`` first and the trunk's last buffer
after them, so that it sees the delay behind each gate and clocks the gate
that much earlier. Built in one pass, the gated registers of the monitor
came out up to 1.4 ns after the rest. It balances the hub's registers to the
slice pins plus the slice's own latency, which it reads from the slice's
timing view (``max_clock_tree_path``). In the ECO, buffers at each slice's
clock pin then bring the slice's registers level with the hub's, from the
routed slice's measured mean latency.

Inside the slice the tree is built after placement from the clock pin in the
middle of the inner edge, with clusters of at most 8 sinks. The SRAM read
paths (clock to ``A_DOUT`` of 5.4 to 5.5 ns, straight into a register) have
the least slack, so each SRAM's clock pins hang one stage above its leaf
buffer, and a weak driver left above them is raised to the 8x size. The
slice of release 1.1 has 1.48 ns of mean latency at the slow corner and
spreads its flops by 0.49 ns (0.53 ns with the SRAM clock pins), inside the
slice's re-derived budget of 0.55 ns (specification, Timing, Clock
insertion delay and skew). The top's ECO also delays each monitor counter's
gated clock by one buffer, which brings those branches level with the
event registers that feed them. Flat across the levels, each corner on its
own extraction, the clock reaches every flop and SRAM clock pin 3.63 to
4.22 ns after the ``core_clk`` pin at the slow corner, 0.59 ns apart,
against 5.1 ns and 0.7 ns (runs: Flat clock insertion delay and skew).

Slice clock tree by region
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 builds the slice's tree again, on release 1.1's placement, by
region. Over an SRAM strip only Metal5 is free and it runs east to west, so
a clock net drawn across a strip is routed round it through a corridor. In
release 1.1 that spread the flops and SRAM clock pins by 0.53 ns at the slow
corner. The free area of the slice is therefore cut into regions that no
strip divides, and each region gets a subtree of its own. The regions are
found from the SRAMs' placed boxes by ``flow/slice/clock_regions.tcl``:

.. list-table::
   :header-rows: 1

   * - region
     - area
     - fed from
   * - ``logic_west``, ``logic_centre``, ``logic_east``
     - the logic band north of strip 4, in thirds
     - the arms of the trunk along the band
   * - ``nested_gates``
     - the 8 clock gates of the context table, which clock 160 other gates
     - the clock pin
   * - ``corridor_west``, ``corridor_east``
     - the corridors between the strips' ends and the slice's edges
     - the corridor trunk at the reassembly channel's mouth
   * - ``strip4_end``, ``strip2_end``
     - the open ends of strips 4 (west) and 2 (east)
     - the corridor trunk on their side
   * - ``reassembly_west``, ``reassembly_east``
     - the reassembly channel, divided at x = 543.6 um
     - the corridor trunk at each mouth
   * - ``ingress_west``, ``ingress_east``
     - the ingress channel, divided at x = 911.6 um
     - the corridor trunk at each mouth

Each channel is divided at the gap between macro ends nearest its middle,
never at its midline. A 256x64 is 785 um long, more than half the 1,207 um
channel, so a midline cut would hang part of its capture registers on the
other mouth's subtree, and the 5.4 ns read path would see the skew between
the two. Registers that capture an SRAM's read data join the SRAM's region
where only free area lies between (the other half of the channel or the
corridor). Five capture registers that the placer had put across a strip
from their SRAM (``dout_even[47]`` and ``[53]`` of the reassembly store,
``dout_odd[50]``, ``[57]`` and ``[63]`` of the ingress store) are placed
beside it, since their read path would otherwise run round the strip. Two
clock gates whose registers lie on both sides of strip 2
(``clockgate$_485`` and ``clockgate$_486``) get a copy on the far side, with
the same enables.

The trunk is ``sg13g2_buf_16``. Two buffers at the clock pin drive the west
and east arms, which run down to the logic band's south edge and along it
to the head of each corridor. There two more buffers drive the corridor
down, one to the reassembly channel's mouth and one past it to the ingress
channel's. A stage costs 0.10 to 0.18 ns at the slow corner, so the trunk
has only these two. The pin sees the three buffers beside it and their short
wires, 53 fF at the slow corner, where release 1.1's slice had 52 fF, so the top's clock
buffers, which were tuned to that load, see the same. At the fast corner the
load is 59 fF against 47 fF, which costs the top's 8x buffer about 3 ps.

Each region's root (``clk_root_REGION``, 8x, and 16x where the balance
needed it faster) stands at the middle of its clock sinks and is fed from the trunk at the region's
mouth, so that the subtree spans half the region. The tree builder builds
the trees behind the clock gates first, those of the context table last,
and then each region's subtree below its root, from buffers up to 8x. A
buffer that it leaves behind a gate is moved beside the gate and given the
smallest size that keeps both edges under 0.10 ns on placement estimates,
since a gate driving a distant 16x buffer had 0.3 ns edges.

The regions are balanced by delay in front of their roots, never by a
detour. The balance (``flow/slice/clock_balance.tcl``) runs after the tree
is built, on placement estimates, and again on the detailed routes of the
routed slice in its ECO, each round routed and extracted again. The first
padding buffer of a region stands at its mouth, so that the trunk's nets
end there. Each round centres every region's arrivals on the latest one
that needs no padding, or higher where the registers' mean arrival would
otherwise stay under the 1.441 ns that the top was tuned to. The context
table's 8 gates are balanced the same way at their clock pins. The root's
size then takes up what a padding buffer is too coarse for.

Each SRAM's clock pins hang on a branch of their own from the trunk at its
region's mouth, running along the channel to the pins. The SRAM read path
has the least setup slack in the slice, so the branch's length is set for a
lead of 0.10 ns over the mean of the SRAM's capture registers, and on the
routed slice for up to 0.08 ns more where a read path still lacks the
0.15 ns that the layout's timing must show (the timing specification's
0.10 ns margin and the correlation's difference). The leads come out at
0.15 to 0.22 ns at the slow corner.

No clock wire crosses a strip. ``make clock-strips`` reads the routed clock
nets and fails where a wire reaches more than 2 um into a macro's box or a
load has no staircase path from its driver clear of the macros, and
``make slice-clock`` gives the figures by corner and region
(specification, Timing, Clock insertion delay and skew).

Spare cells
~~~~~~~~~~~

A block that goes into a chip must take a late functional fix in metal
alone, once its base layers are fixed. Release 1.2 had no room for that:
its own fix added 152 base-layer cells to a hub that placement had already
filled, and the legalizer put 14 of them more than 12 rows from their nets.
Release 1.4 therefore adds clusters of spare cells to both levels of
release 1.2, as an ECO on their routed databases, and changes nothing else.
A later metal-only ECO takes its cells from the nearest whole cluster.

A cluster holds 24 spares and 8 ties on about 400 um2 (107 um of row):

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - connection
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``D``, ``SCD``, ``SCE`` tied low, ``RESET_B`` tied high, ``CLK`` on
       a free-running ``core_clk`` leaf, ``Q`` open
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - inputs tied low, output open
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_buf_4``
     - 2 each
     - inputs tied low, output open
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - inputs tied low, output open
   * - ``sg13g2_tielo``
     - 7
     - 50 spare inputs, at most 8 each
   * - ``sg13g2_tiehi``
     - 1
     - the two flops' ``RESET_B``

Liberty's fanout limit of 8 applies to tie nets too, and sign-off's
electrical check reads fanout on every net, so a cluster has seven
``tielo`` cells and no tie drives more than 8 inputs. Each spare input goes
to the nearest tie of its own cluster with room. The spare flops stay out
of the scan chains, since their data is constant. Each takes its clock from
the nearest ``core_clk`` leaf that has no clock gate above it, at most 7
loads and a driver larger than 1x, so that a fix never has to edit the tree
and no flop is left unclocked. A 1x leaf buffer was sized for one or two
registers, and at the top four spare flops with 250 um of wire on one took
its clock edge past the 0.15 ns limit. A leaf behind a gate (3,914 of the slice's 5,492 flops, and the
hub's monitor counters) or on ``reg_clk`` would clock a fix only while the
gate is open. Every spare, tie and tie net carries the prefix ``spare_``
(``spare_REGION_K_KINDn``, for example ``spare_logic_3_nand2``, and
``spare_REGION_K_TIE_out`` for a tie's net) and is ``dont_touch``, so that
repair, fill and the scripts leave them alone.

Clusters cover about 1% of each level's standard-cell area: 17 in the slice
(544 cells) and 20 in the hub (640 cells). The rule is that every standard
cell of the slice and of the hub lies within 250 um (Manhattan, cell centre
to cluster centre) of a whole cluster. The cluster centre is the mean of
its cells' centres. The top's cells outside the hub, in the periphery and
the channels, are left out of the rule. Most of them are pin buffers,
trigger repeaters, antenna diodes and the clock trunk, but the south
channel also holds some of the hub's own logic that placement spilled over
its edge, so the spare check counts the cells left out by kind and prints
the farthest of them.

The clusters are placed from the regions found by query, never from typed
coordinates. In the slice these are the regions of the slice clock tree:
the logic band (5 clusters), both corridors (2 each), the open ends of
strips 2 and 4 (1 each) and each channel (3, spread over both of its
halves). The centres start evenly along each region's long axis and are
then moved, one step at a time, while the farthest covered cell comes
nearer. In the hub they stand in two aligned rows of 10 at a pitch of
294 um, a quarter of the hub's height (92.6 um) either side of its centre
line, with 10 um kept clear of the record SRAM. A stagger between the rows
would leave the hub's corner cells out of reach.

No release cell may move, so a cluster takes only sites that fill held.
The routed slice is 76% full, and a 30 x 15 um box holds about a third of a
cluster's area free, so each cluster gets a window sized from the free
fraction of the 100 x 60 um around its centre, about 50 x 30 um where a
quarter of the sites are free. Within the window the flops go first, each
on an unbroken run of 35 free sites (16.8 um), then the other cells by
width. Each takes the free run where the placed density around it is
lowest, and the nearest such run to the centre. A window that cannot take
the whole cluster moves by a quarter of its size and then grows. The free
sites of every region were counted on both routed databases before the
goals were written (``runs/spare_sites_slice.txt`` and
``runs/spare_sites_evb.txt``, written by ``scripts/spare_plan.py``). In the
slice 19% to 27% of each region's sites are free, and in the hub 54%.

The ECO is a flow variant of its own at each level (``make spares``):
``flow/spare_dump.tcl`` reads the routed database, ``scripts/spare_plan.py``
plans the clusters, and ``flow/spare_apply.tcl`` removes the fill, locks
every release cell, creates and connects the clusters, reroutes the new
tie nets and the clock leaves that gained a flop, places the fill again and
writes the database.
The release's final stage then fills, reports and streams it, and each
corner's timing view is written in a session of its own. The top is
streamed and timed with the new slice's views and GDS beneath it.

The spare check (``make spare-check``) reads each routed level and fails
unless every cluster is whole, every spare input is on one of its
cluster's ties with no tie over 8 inputs, every spare output is open, no
spare is in a chain, every spare flop is clocked from a ``core_clk`` leaf
with no gate above it and at most 8 loads, and every covered cell lies
within 250 um of a whole cluster. It prints the clusters by region and the
farthest cell at each level. It fails on release 1.2's layouts and on a
copy of the new layouts with one region's clusters removed. The clusters'
places and contents, for the next ECO, are listed in the integration
notes.

Power grid
~~~~~~~~~~

TopMetal1 straps, 10 um wide, run north to south over the whole die at a
pitch of 57.12 um, each pitch holding one VSS and one VDD strap 28.56 um
apart. The pitch divides the 1,485.12 um from one slice column to the next,
so the straps lie at the same places over all four slices. Inside a slice
the first strap (VSS) is centred 13.68 um from the west edge, which puts a
VDD strap down the middle of the central channel and no strap across a
slice edge. Each slice has 26 VSS and 25 VDD straps over its full height,
and these are its supply pins; its abstract has no other TopMetal1. The top
draws its own straps exactly over them and through the hub, the channels and
the periphery.

Below the straps, Metal1 rails along the cell rows are tied to every strap
of their net by via stacks, four cuts wide so that the Metal2 and Metal4
tracks under the straps stay open. At the hot spots of the flat drop (below)
the stacks nearest the spot, four rows up and down, are drawn as wide as
the strap allows (19 cuts a level, 9 for TopVia1, about 5 ohm a stack
instead of 21), before any signal is routed. Over each SRAM, Metal5 stripes 3 um wide
at a 20 um pitch cross the macro's Metal4 supply pins (``VDD!`` and
``VDDARRAY!`` to VDD, ``VSS!`` to VSS) and rise to the straps.

The north and south periphery each carry two TopMetal1 bars over the die
width, 8.5 um wide: VDD outside (1 to 9.5 um from the edge) and VSS inside
(11.5 to 20 um). VSS straps end on the inner bar. VDD straps stop 2 um short
of it and reach the outer bar through a Metal5 bridge under the VSS bar,
with a TopVia1 array (11 x 3 cuts) at each end. The bridge's upper landing
ends 25.4 um from the edge, 1.06 um short of the slices, whose abstract
blocks Metal5. The first routed top had 10 um bars and a 6 um landing that
reached 4.5 um into the slices, and the router reported 108 shorts there.
The bars are the top's supply pins, and the chip's TopMetal2 taps land on
them at x = W/6, W/2 and 5W/6 of each edge, VDD and VSS side by side. These
twelve points are the feed points of the sign-off drop analysis.

.. list-table::
   :header-rows: 1

   * - net
     - feed points (x, y in um, on TopMetal1)
   * - VDD
     - (489.20, 5.25), (1,479.60, 5.25), (2,470.00, 5.25),
       (489.20, 2,281.65), (1,479.60, 2,281.65), (2,470.00, 2,281.65)
   * - VSS
     - (501.20, 15.75), (1,491.60, 15.75), (2,482.00, 15.75),
       (501.20, 2,271.15), (1,491.60, 2,271.15), (2,482.00, 2,271.15)

TopMetal1 has 0.021 ohm a square, so a 10 um strap has 2.1 mohm/um and an
8.5 um bar 2.5 mohm/um. A VDD strap fed from both bars runs 1,133 um to the
die's middle (2.4 ohm), and a bar runs 495 um from a tap to the point
midway between taps (1.2 ohm). The kit asks for TopMetal1 at least 1.64 um
wide and 1.64 um apart (TM1.a, TM1.b) and has no wide-line spacing rule for
it; the wide-line rule TM2.bR (5 um beside lines over 5 um wide) applies to
TopMetal2, which the block does not use. The narrowest TopMetal1 gap is
2 um, between the bars, and straps and bars cover 35% of the die, inside
the global density window of 25% to 70% (TM1.c, TM1.d).

The drop is shared as the specification's IR section sets it: at
power-virus power the top may drop 1.2% (14.4 mV) from the taps through the
bars and straps to the via stacks, and each slice 0.4% (4.8 mV) from its
straps down through the stacks, rails and SRAM feeds. The slice's run sees
its strap pins as ideal, and the top's run sees every strap's resistance, so
the two figures add.

The drop of both levels together is solved flat by ``make flat-ir``, at 1.25
times the power of the bench's ``virus`` run, which ``make power-runs`` finds
on the final netlists at the typical corner. The virus run is solved in both
payload orders (pairs and alternating words) and judged in the one with the
higher drop. The grid is fed at the twelve feed points above, with the
technology LEF's resistances, and the 2% limit (24 mV) holds for each rail
alone: the VDD drop and the VSS rise. Most of the drop lies along the bars
and straps between the taps and the hub, and the rails and stacks add up to
about 4 mV.

A hot spot is a point of either rail whose drop is within 3 mV of the
judged figure (the worst drop of either rail), with no higher point of its
own net closer than one strap pitch (57.12 um). Each spot therefore stands
for one rail segment between two straps of its net. The solver lists each
with its strap's share of the drop and the local share below it, the
nearest SRAM and the current drawn within half a strap pitch. A spot is
cleared at its cause: a local share from a heavy load on a rail, or from a
rail stub fed by one stack, is cleared by wider stacks at the spot, and a
spot where large clock buffers bunch would be cleared by spreading them.
The lists that the grid hooks read are committed (``flow/ir_hotspots_1.csv``
and ``flow/ir_hotspots_2.csv``), and the spots, their causes and their
drop before and after are in runs (IR hot spots).

Scan
~~~~

Every flop is swapped for its scan twin right after the floorplan
(``sg13g2_dfrbp*`` to ``sg13g2_sdfrbp*``, ``SCE`` on ``scan_en``), before the
power grid. The same step puts the ``SCE`` of every clock gate
(``sg13g2_slgcp_1``) on ``scan_en``, so that every gated clock runs during
shift. This matters for the gates that synthesis infers for register banks
with a load enable, because synthesis ties their ``SCE`` low. After a first global placement the flops of each clock are cut
into bands of equal count, one chain a band, and each band is walked down
its west half and back up its east half, so that both ends of a chain lie
near the scan pins. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains
     - flops a chain
   * - slice
     - ``core_clk``
     - 0 to 3 (slice *s* on ``scan_in[4s+3:4s]`` of the top)
     - 1,376
   * - top
     - ``core_clk``
     - 16, 17, 18
     - 1,290 to 1,291
   * - top
     - ``reg_clk``
     - 19
     - 119

Checks
~~~~~~

``scripts/check_floorplan.py`` holds the outline as planned and each placed
level to the figures above: the outline, the slice's standard-cell
utilization of its placeable area (61% to 63% planned, at most 75% once
placed, the routed figure reported, and the fill with the SRAMs counted
printed beside), the slice width in whole strap pitches, the die area and
aspect, channels and periphery, macro orientation and overlap,
cells outside the core or over a macro, pin sides, routing and supply
layers, the scan chains traced through the netlist (count, ends,
coverage, balance within a clock, synchronizer ends), and the ``SCE`` of
every clock gate, traced through buffers to ``scan_en``. Each item prints
as ``floorplan.LEVEL.ITEM``. A failing item still prints ``FAIL``, but the
check lets it pass when ``signoff/pending`` has the row
``check_floorplan.LEVEL.ITEM`` with its figure and cause, and it fails on a
row whose item passes. A faulty slice in
``tests/cases/floorplan_bad`` must fail on exactly seven items, and the
outline of commit 1a4c048, sized with the SRAMs counted into the 62%, must
fail on its utilization (47.0%) and die area (7.85 mm2).

Release 1.5: the TIMEOUT range held in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 makes the register port hold ``TIMEOUT`` to 48 to 0xFFF0 and
gives the revision, 1, in ``CONFIG[15:8]`` (Europa-EVB interface, Registers). The
fix goes into release 1.4's routed top without touching the base layers, so
that a chip whose base masks are already made can still take it. Only
Metal1 to Metal4 and Via1 to Via3 change, and these are the masks of the
fix. Via4, Metal5, TopVia1 and TopMetal1 are held, no cell is added,
removed, moved or resized, and the fill stays where it is. Release 1.4's
slice is used as it is. The gates come from the hub's spare clusters
(Spare cells above).

The clamp
^^^^^^^^^

The clamp changes only bits [5:4] and [3:0] of the written word *w*. Two
range detectors look at ``access_wdata[15:6]``: *Z* is true when those bits
are all zero, and *O* when they are all one. The stored bits are then:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - stored value
   * - [15:6]
     - *w*\ [15:6]
   * - [5:4]
     - *w*\ [5:4] OR *Z*
   * - [3:0]
     - *w*\ [3:0] AND NOT *clear*, where *clear* = (*Z* AND NOT(*w5* AND
       *w4*)) OR (*O* AND *w5* AND *w4*)

A value below 48 has *Z* with bits 5 and 4 not both set, and stores 0x0030.
A value above 0xFFF0 has *O* with both bits set, and stores 0xFFF0. The RTL
ORs bits [5:4] with the low detector, *Z* AND NOT(*w5* AND *w4*). Taking
*Z* alone gives exactly the same bits, because the OR only matters where the
bit itself is 0, and there the low detector is *Z*. ``scripts/metal_plan.py``
checks the gate network below against the clamp for all 65,536 values
before it writes the edit table.

The gate network
^^^^^^^^^^^^^^^^

Each new net takes its signal's name with the prefix ``metal_``
(``metal_clear_n``). In the table, *w6* is ``access_wdata[6]`` and ~\ *w6*
its complement.

.. list-table:: Gates of the fix by cluster (``GATES`` in ``scripts/metal_plan.py``)
   :header-rows: 1
   :widths: 10 30 60

   * - cluster
     - computes
     - gates
   * - 10
     - bits 10 to 6 all zero
     - ``nor2`` (*w6*, *w7*) and ``nor2`` (*w8*, *w9*), ``nand2`` of the
       two, ``a21oi`` with A1 = A2 on that and B1 on *w10*, then a
       ``buf_4`` for the hop to cluster 7
   * - 10
     - bits 10 to 6 all one
     - ``nand2`` (*w6*, *w7*) and ``nand2`` (*w8*, *w9*), ``nor2`` of the
       two, ``o21ai`` with A1 = A2 on that and B1 on *w10*, then an
       ``inv_2``
   * - 9
     - bits 15 to 11 all zero and all one
     - the same gates as cluster 10 on *w11* to *w15*
   * - 8
     - bits 5 and 4 not both set, *Z*, bit 4
     - ``not_both_54`` = ``nand2`` (*w4*, *w5*), ``zero`` = ``inv_2`` of
       ``zero_n``, and bit 4's complement = ``nor2`` (*w4*, ``zero``)
   * - 8
     - the revision
     - ``nor2``, ``nand2`` and ``mux2`` (see below)
   * - 7
     - *Z*, *O* and *clear*
     - ``zero_n`` = ``nand2`` of the two all-zero outputs, ``ones_n`` =
       ``nand2`` of the two all-one outputs, ``clear_n`` = ``mux2`` with S
       on ``not_both_54`` (``zero_n`` when bits 5 and 4 are not both set,
       else ``ones_n``), ``clear`` = ``inv_2``
   * - 7
     - bits 5 and 3 to 0
     - bit 5 = ``o21ai`` (~\ *w5*, ~\ *w5*, ``zero_n``), bit 3's complement
       = ``nand2`` (*w3*, ``clear_n``), bits 2 and 1 = ``nor2`` (~\ *w*,
       ``clear``), bit 0 = ``a21oi`` (~\ *w0*, ~\ *w0*, ``clear``)

Each input taps the nearest copy of its ``access_wdata`` bit, found through
release 1.4's buffers and inverters, in the polarity that the gate needs.
The copy must have room under the fanout limit of 8 and no wiring above
Metal4. The planner lists every tap with its distance from the cluster in
its summary (``make metal-plan-check``). The longest is *w8* at cluster 10,
which taps ``net2225`` 519 um away (planner's summary on release 1.4's top, DEF sha256
54d46c28). The nearest copy, ``_01490_``, walled its own pins in once its
wiring was opened for a new branch, so the planner skips it.

Where the clamp enters
^^^^^^^^^^^^^^^^^^^^^^

Each ``TIMEOUT`` bit is a flop behind a hold multiplexer, which takes the
written word on a ``TIMEOUT`` write and the flop's own output otherwise.
The clamp drives the multiplexer's data input, and the flop's D keeps its
driver. A clamp on D would clamp the held value as well and would not be
equivalent to the RTL: with the flops at 0 and no write, the netlist would
load 0x0030. The release pins that change net are:

.. list-table::
   :header-rows: 1

   * - bit
     - cell and pin
     - net before
     - net after
     - pin takes
   * - 0
     - ``_16917_`` (``a22oi_1``) B1
     - ``net1743``
     - ``metal_timeout0``
     - the value
   * - 1
     - ``_16924_`` (``a22oi_1``) B1
     - ``_01444_``
     - ``metal_timeout1``
     - the value
   * - 2
     - ``_16931_`` (``a22oi_1``) B1
     - ``net2086``
     - ``metal_timeout2``
     - the value
   * - 3
     - ``_16940_`` (``o21ai_1``) A1
     - ``net2126``
     - ``metal_timeout3_n``
     - its complement
   * - 4
     - ``_16947_`` (``o21ai_1``) A1
     - ``net6682``
     - ``metal_timeout4_n``
     - its complement
   * - 5
     - ``_16952_`` (``a22oi_1``) B1
     - ``net6282``
     - ``metal_timeout5``
     - the value

The revision
^^^^^^^^^^^^

``own_read[8]`` is loaded from ``_21532_`` (``o21ai_1``), whose output is
the flop's D. Its B1 moves from ``_06056_`` to the output of a ``mux2``
that is low during a CONFIG read and passes ``_06056_`` otherwise (S on the
active-low CONFIG read, A1 on ``_06056_``, A0 left on its tie). The gate's
output is then 1, so ``own_read[8]`` reads 1 for CONFIG and as before for
every other register. The release's own CONFIG read strobe, ``_06036_``,
has wiring on Metal5 and cannot take a new pin, so the fix decodes the
address again from the two nets that feed it. A ``nor2`` of ``_00791_``
(through its copy ``net9884``) and ``_01432_`` gives ``access_addr`` ==
0x001, which the planner checks over all 4,096 addresses, and a ``nand2``
with ``access_valid`` gives the read.

The gate budget
^^^^^^^^^^^^^^^

A cluster gives the fix at most 3 ``inv_2``, 3 ``nand2_1``, 3 ``nor2_1``
and 1 each of ``a21oi_1``, ``o21ai_1``, ``mux2_1`` and ``buf_4``, so that
every cluster keeps one spare of each kind for the next fix. The budget is
committed with the edit table (``eco/metal/budget.csv``). The fix takes 35
spares from clusters 7 to 10, in the middle of the hub, and no flop,
``xor2_1`` or ``xnor2_1``.

.. list-table:: Spares taken, with those kept in brackets
   :header-rows: 1

   * - cluster
     - role
     - ``inv_2``
     - ``nand2_1``
     - ``nor2_1``
     - ``a21oi_1``
     - ``o21ai_1``
     - ``mux2_1``
     - ``buf_4``
   * - 7
     - *clear*, bits 5 and 3 to 0
     - 1 (3)
     - 3 (1)
     - 2 (2)
     - 1 (1)
     - 1 (1)
     - 1 (1)
     - 0 (2)
   * - 8
     - bits 5 and 4, *Z*, revision
     - 1 (3)
     - 2 (2)
     - 2 (2)
     - 0 (2)
     - 0 (2)
     - 1 (1)
     - 0 (2)
   * - 9
     - bits 15 to 11
     - 1 (3)
     - 3 (1)
     - 3 (1)
     - 1 (1)
     - 1 (1)
     - 0 (2)
     - 1 (1)
   * - 10
     - bits 10 to 6
     - 1 (3)
     - 3 (1)
     - 3 (1)
     - 1 (1)
     - 1 (1)
     - 0 (2)
     - 1 (1)

Some spares of release 1.4 cannot be used as they stand. ``make
metal-probe`` gives every spare logic cell of the hub a net from its output
to its first input and routes them all with every other net fixed, round
by round, until the router has entered every output that is left. On
release 1.4's top, 16 of the 480 spare outputs are shut in: release 1.4's
wiring runs over them and no via fits, for example
``spare_hub_10_nand1``, ``spare_hub_10_oai0`` and ``spare_hub_8_mux1``.
Another 35 spares have an input on a tie that has wiring on Metal5, which a
metal-only fix must keep, so such a tie has to be trimmed rather than
routed again, and they were not probed. The list is committed
(``eco/metal/unusable.txt``), and ``make metal-probe`` must make it again
unchanged. The planner takes none of these spares, and it does not use
cluster 5, where four new nets met on touching pins and the route did not
close on the first runs, which is why bits 10 to 6 are reduced in cluster
10.

The ECO
^^^^^^^

The ECO is ``make metal-evb`` (``flow/metal.mk``). It starts from the
committed edit table (``eco/metal/edits.csv``), one row for each pin that
changes net, with the cell, the pin, the net before and the net after: 113
pins on 81 nets, 35 of them new. The release cells' pins are in it too, so
that no net is left with two drivers. ``scripts/metal_plan.py`` writes the
table and the budget from release 1.4's routed top, and ``make
metal-plan-check`` makes both again and compares them with the committed
files. The steps are:

#. ``scripts/metal_def.py`` writes a scratch DEF of release 1.4's top with
   the table's connections. Every other net keeps its wiring as FIXED, so
   the router cannot move it. A release net that loses pins is trimmed: the
   wires that led only to a lost pin go and the rest stays. A trimmed net
   with wiring above Metal4 is fixed whole and keeps its Via4 and Metal5.
   The spare ties that lose a pin are routed anew.
#. ``flow/metal_route.tcl`` routes the free nets on Metal2 to Metal4 only.
   The routing layers are bounded for the whole session, because a bound
   set net by net let a new net onto Metal5. Antennas are cured by jumpers,
   not by diodes, since a diode would be a new cell. The router's result
   depends on its thread count, so ``flow/metal.mk`` fixes it at 8.
#. The splice (``scripts/metal_def.py``) puts the routed nets back into
   release 1.4's DEF, which keeps every other line. It fails if any other
   net changed or anything above Metal4 changed.
#. ``flow/metal_load.tcl`` makes the database and sets ``dont_touch`` again
   on the spares, their ties and the fix's nets, since DEF carries none.
#. The release's final stage reports and streams the top. Its fill step is
   not run, because release 1.4's fill stays. Each corner's view is written
   in a session of its own.

The plan first held the other nets as special wiring. That shut 32 spare
pins in, because the tie nets' trunks ran over the pins that they left, and
the router found no access point on them. The ties are therefore
routed anew, and the other nets are held as FIXED wiring, which the router
leaves in place as well but keeps on its own net. Marking the other nets
``dont_touch`` alone did not hold them, and the router moved 405 of them
(runs: Release 1.5: trial of the metal-only method).

Checks of the fix
^^^^^^^^^^^^^^^^^

* Sign-off runs with its own configuration (``signoff/evb_metal.toml``).
  Its frozen table holds the base layers, ports, pins, pin order, outline
  and clock tree to release 1.4's top, and the layers Via4, Metal5, TopVia1
  and TopMetal1 as well. Its goals allow no cell added, removed, moved or
  resized, at most 81 rerouted nets (the nets of the table) and at most
  442.67 mW of power, 0.1% over release 1.4's 442.235 mW, rounded down.
* ``make metal-gds-compare`` compares the GDS with release 1.4's layer by
  layer and fails on any change to a base or held layer or to a cell.
* ``make metal-spare-check`` reads the new top with the table and the
  budget. It fails unless every used spare is on its nets, the others are
  tied and open, every cluster keeps one spare of each kind, and every hub
  cell is covered by such clusters.
* ``make metal-paths`` times the paths through the fix's nets as one class,
  7 endpoints (``TIMEOUT`` bits 5 to 0 and ``own_read[8]``), against 0.10 ns
  of setup and 0.05 ns of hold at the slow and fast corners, on sign-off's
  extraction.

The last three have faulty cases that must fail (``make
metal-gds-compare-bad``, ``metal-spare-check-bad`` and
``metal-paths-bad``). On the trial layout, estimated from placement, the
class had +1.302 ns of setup at the slow corner (bit 2, from
``access_wdata[8]``) and +0.180 ns of hold at the fast corner (runs: Release
1.5: trial of the metal-only method). Sign-off's figures are recorded in the
run record of release 1.5.

Release 1.6: the slice laid out again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 mends the pairing of the reassembly buffer (specification,
Reassembly buffer). The change is in the slice's RTL alone, so the slice is
laid out again, and the top is release 1.5's routed top with its slice
clocks rewired in metal. The RTL of
releases 1.1 to 1.5 stays as it is, and the change is a set of patches in
``eco/rate/`` that ``make rate-src`` applies to release 1.5's patched copy,
together with the new checks of the testbench.

The new slice is a new run of release 1.1's slice flow, with every script
and setting of that flow, on the patched sources. ``make rate-tree`` makes a
copy of the project in ``build/rate/tree`` whose sources are the patched
copy, and ``make rate-slice`` runs the flow there (``make spare-slice``):
synthesis, floorplan, placement, clock tree, routing, the repair ECO, the
final stage and the views, then release 1.4's spare clusters as an ECO on
the routed slice (Spare cells above). The outline, pins, macro plan, power
grid and constraints are release 1.1's, so the slice's abstract comes out
the same but for the antenna figures of its pins, and ``flow/rate.mk``
checks that. Before the spares, an ECO on the routed slice gives
``bist_fail[2]``, ``bist_fail[3]``, ``trq_valid`` and ``shf_out_word[13]``
a ``sg13g2_buf_4`` in place of the ``sg13g2_buf_1`` that the run left them
(``flow/rate_ports.tcl``, applied by release 1.2's edit script
``flow/eco_apply.tcl``). The constraints load every output with 10 fF, but
some of the top's wires from the slices carry 300 to 455 fF, and release
1.1's slice had stronger drivers there, which the top was built with.

The new run's clock tree is deeper than release 1.1's (nine levels against
seven), and the new slice's registers take their clock at 1.955 ns on
average at the slow corner, 0.514 ns later than release 1.4's 1.441 ns. Left
so, the hub's paths into the slices missed hold by up to 0.69 ns. Release
1.1's top had put five ``buf_8`` at each slice's clock pin (0.49 ns) to bring
the slices level with the hub. Release 1.6 takes the clock pins of slices
0 and 1 to the leaf net ahead of those buffers, and those of slices 2 and 3
to the first buffer's output, by the method of release 1.5 (The ECO above).
With all five taken away from slices 2 and 3, the BIST controller's
``bist_data[0]`` reached them with +0.035 and +0.059 ns of setup, because
the new slice's setup at that pin is 0.14 ns later than release 1.4's. One
buffer kept ahead of them moves their registers about 0.1 ns later, which
gives those paths +0.12 ns and leaves hold above 0.05 ns. The edit table
``eco/rate/clock_edits.csv`` moves the four pins,
the table's eight nets are routed in a scratch session where every other
net is fixed, and the splice keeps every other line of release 1.5's DEF.
Slice 2's clock wire reaches its pin on Metal5, so the table's nets may use
Metal5, and only TopVia1 and TopMetal1 are held. The delay buffers stay in
place, those past the new tap with no load, so no cell is added, removed
or moved. The release's
final stage then reports and streams the top, and each corner's view is
written in a session of its own.

The pairing's data path was laid out for the channel. The staging
registers sit in the reassembly channel beside the store's write port, and
the output queue in the east corridor. A taken word therefore enters the
store's even correction register, in the channel, and reaches the queue on
the wires that every even word takes. Two earlier versions that fed the
kept-word registers or the queue straight from the staging registers added
288 wires across the corridor, and global routing overflowed (design
review, R7 and R8).

Sign-off runs with a configuration for each level. ``signoff/slice_rate.toml``
judges the new slice, with a frozen table that holds the new run's routed
slice against the spare clusters, as release 1.4's does. Its goals are
release 1.4's spare counts and at most 102.69 mW, 0.5% over release 1.4's
slice. ``signoff/evb_rate.toml`` judges the top over the new slice. Its
frozen table holds the base layers, ports, pins, outline, every cell's
place, TopVia1 and TopMetal1 of release 1.5's top, and its goals are no cell
added, removed, moved or resized, at most the table's 8 nets rerouted and
at most 444.46 mW, 0.5% over release 1.5's top.

Antenna protection
~~~~~~~~~~~~~~~~~~

Every gate of the block meets the antenna rules of the technology LEF, of
which the binding one is a cumulative metal area of at most 200 times the
gate area, as the merged GDS stands, with the slices' and SRAMs' own metal
and gates in it. A driver or a diode protects a gate only from the layer at
which the metal joins it. The router's check reads the slice's abstract,
which gives a slice output a driver from the pin, while in the merged
layout a driver inside the slice may join its Metal4 pin only through the
slice's Metal5, so a gate of the top on that net has no protection while
the top's Metal2 to Metal4 wires are made.

The top is protected in three ways:

- Each input pin of a slice has a diode in the channel just outside it,
  placed by the top's flow before global routing since release 1.1
  (``flow/evb/slice_diodes.tcl``). The router's antenna repair then adds
  diodes with a 30% margin on the kit's ratios.
- Release 1.7 adds, as an ECO on release 1.6's routed top
  (``flow/antenna_apply.tcl``, ``make antenna-evb``), a
  ``sg13g2_antennanp`` beside each gate of the top on a net that a slice
  output drives, unless a diode of the router's repair stands within 20 um
  of it, and beside each of the 216 input pins of the hub's SRAM, whose
  own wire takes up to 41% of the limit. The diodes take free sites with
  every release cell locked. Where no site is free within 20 um of a gate,
  the diode goes beside the slice pin that drives the net instead, since a
  diode far from the gate would hang a long branch on a slice output,
  which has 300 fF to drive. The nets that gained a diode are routed anew
  and fill is placed again. A second ECO on the routed database
  (``flow/antenna_eco.tcl``) gives the two inverters ``rebuffer2696`` and
  ``rebuffer6733`` of the BIST controller's record compare size 2, to keep
  0.10 ns of setup on that path after the rerouting.
- The slice itself is release 1.6's. Its SRAMs' inputs have no diodes of
  their own, and the strict deck below finds no marker inside it.

``make antenna-strict`` reads the merged GDS of the top with a stricter copy
of the kit's antenna deck, made at run time: each layer's metal counts
unless a diode or a driver is joined to the gate by that layer, and no
diode lifts the limit. ``scripts/antenna_markers.py`` reads its report and
fails on any marker, naming the gate, its net and the ratio, and on a run
that did not reach the deck's last rule or a report it cannot read. ``make
antenna-strict-bad`` holds release 1.6's top, which must fail, and the
reader, which must fail on three broken reports. Sign-off judges the top
with ``signoff/evb_antenna.toml``, whose frozen table holds it to release
1.6's routed top: no cell added or removed, every cell's place and size
kept but for the two inverters (one of them shifted by one site), the
ports, pins and outline unchanged, and at most 2,100 rerouted nets.
