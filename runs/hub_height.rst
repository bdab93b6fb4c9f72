Outline with clock-gated slices, hub height and shifter region
==============================================================

With clock gates inferred (see Clock gates inferred in synthesis) the
slice's cells take 0.500 mm2 with scan flops, and the outline generator at
62% gives slices of 1,569.60 x 1,001.70 um, 37.8 um lower than before. With
the hub kept at 340.2 um the die is 3,199.68 x 2,453.22 um (7.85 mm2,
1.30:1), down from 8.09 mm2. We then looked for the hub height that the
top's routes really need. Every try placed the top with the slice's views
from a placement in the new outline and ran global routing, on 8 threads,
in 90 to 120 s.

Cause
-----

At 340.2 um, as first placed, the top overflowed by 6,812 tracks (1.2% of
the die over 100%, peak 129%). The congestion map showed two bands of
east-west overflow across the full hub height, one at the record SRAM's
east end (x = 820 to 1,000 um) and one at the centre, where the register
port's wires come down the central channel. The placement picture showed
why. The monitor's 2,176 counter flops filled the hub from the SRAM to
x = 2,450 um, and the shifter had gone to the hub's east end
(x = 2,450 to 2,700 um), so the west slices' shifter words crossed the
whole hub. The SRAM itself stood over most of the west slices' middle pins
(x = 437 to 1,161 um). Naming each net of the report by the pins that it reaches, through
buffers, gave the share of the overflow at the SRAM's east end:

.. list-table::
   :header-rows: 1

   * - nets
     - share
   * - counters, inside ``u_monitor`` and to the record and register port
     - 42%
   * - shifter words and credits of the west slices
     - 25%
   * - ``rx2`` and ``rx3`` on their way to the east slices
     - 10%
   * - trigger record, lookups and context opens
     - 8%

Tries
-----

The idea on record was a region for the counters away from the shifter. We
put the west slices' counters into a region at the hub's west end and the
east slices' at its east end. Only flops keep their module's name in the
flat netlist, so each region took in, round by round, the unnamed cells
whose neighbours were all of its group (6,700 cells and 0.12 mm2 a side).
That made things worse: 7,305 tracks at 340.2 um and 32,059 at 264.6 um,
and the wire demand rose from 506,000 to 584,000 tracks. The counters are
fed by strobes from the slices' middle pins and read by the register port
at the centre, so the ends lengthen both. Their own place, above each
slice's middle pins, was right.

What helped was to move the two blocks that the counters had pushed aside.
The shifter's flops and the unnamed cells that connect only to them
(1,756 cells, 0.054 mm2) now stay in a region at the die's centre across
the full hub height, sized for 35% density. The record SRAM now stands at
the hub's west end, 10 um past the west slices' link pins, where it covers
only the west half of their middle pins. At the centre it overflowed by
16,227 tracks.

.. list-table::
   :header-rows: 1

   * - hub (um)
     - record SRAM
     - regions
     - overflow (tracks)
     - die over 100%
     - peak
     - WNS (ns)
   * - 340.2
     - quarter slice width in
     - none
     - 6,812
     - 1.2%
     - 129%
     - 0.00
   * - 340.2
     - quarter slice width in
     - counters at the ends, shifter at the centre
     - 7,305
     - 2.0%
     - 136%
     - -0.40
   * - 340.2
     - quarter slice width in
     - shifter at the centre
     - 7,617
     - 0.9%
     - 128%
     - -0.03
   * - 340.2
     - centre
     - none
     - 16,227
     - 3.1%
     - 134%
     - -0.16
   * - 340.2
     - west end
     - none
     - 5,015
     - 1.0%
     - 120%
     - 0.00
   * - 340.2
     - west end
     - counters at the ends, shifter at the centre
     - 7,254
     - 1.2%
     - 143%
     - -0.49
   * - 340.2
     - west end
     - shifter at the centre
     - 3,322
     - 0.4%
     - 109%
     - -0.03
   * - 264.6
     - quarter slice width in
     - none
     - 25,236
     - 5.9%
     - 202%
     - -0.05
   * - 264.6
     - quarter slice width in
     - counters at the ends, shifter at the centre
     - 32,059
     - 5.9%
     - 227%
     - -0.51
   * - 264.6
     - west end
     - shifter at the centre
     - 26,670
     - 6.1%
     - 135%
     - -0.08
   * - 302.4
     - west end
     - shifter at the centre
     - 15,346
     - 3.4%
     - 129%
     - -0.06
   * - 325.08
     - west end
     - shifter at the centre
     - 8,500
     - 1.7%
     - 115%
     - 0.00

A lower placement density (0.45 against 0.55) at 302.4 um gained little
(13,880 tracks). The hub therefore stays at 340.2 um: below it the
overflow grows fast, to 2.5 times at 325 um and 8 times at 264.6 um. The
plan expected about 20,000 cells at the top. Ours places 24,000 cells of
0.43 mm2, which with the record SRAM fill 60% of a 264.6 um hub, and the
link, serializer and shifter routes cross it as well.

Result
------

The flow now places the record SRAM at the west end and the shifter in its
region. The last row below is a clean build (``make place-slice place-evb
check-floorplan``) on the RTL of commit ec0822e, whose slice has 18,542
cells and 5,504 flops (0.501 mm2 with scan flops; the outline is the same).
The tries above used the RTL of the clock gate record.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ns)
     - TNS (ns)
     - worst clock gate enable (ns)
     - overflow (tracks)
     - die over 100%
     - peak
   * - slice
     - 0.00 (worst +0.07)
     - 0.00
     - +1.16
     - 220
     - 0.0%
     - 97%
   * - top
     - -0.02
     - -0.04
     - +0.96
     - 3,232
     - 0.4%
     - 108%

The top's worst path is still the record SRAM's read into its register::

    u_trigger_record.u_record.u_macro/A_DOUT[2]    5.534
    u_trigger_record.record[2]$_DFF_PP0_/D                5.716
                                                   slack -0.018

With the shifter at the centre the hops of the four slices are now alike.
Before, the west slices had 2.4 to 2.6 ns and the east ones 4.2 to 4.7 ns.

.. list-table::
   :header-rows: 1

   * - slice
     - ``shf_out_word`` to hub (ns)
     - hub to ``shf_in_word`` (ns)
   * - ``u_slice0`` (south-west)
     - 3.50
     - 3.82
   * - ``u_slice1`` (north-west)
     - 3.35
     - 3.87
   * - ``u_slice2`` (south-east)
     - 3.31
     - 3.29
   * - ``u_slice3`` (north-east)
     - 3.30
     - 3.39

The die stays at 7.85 mm2 against the specification's 7 mm2, and the
floorplan check fails on it as listed in ``signoff/pending``.

Not checked
-----------

Detailed routing, which alone shows whether the last 3,232 tracks close.
Each setting ran once with one seed, and the clean build's figures differ
from the same setting's try by a few tens of ps and tracks. The clock tree,
hold and the other modes were not run.

Hub height at the new die width
-------------------------------

The outline generator now sizes the slices for 62% utilization
(1,455.36 x 903.42 um), and the 1.3:1 die of 2,971.20 um width leaves the
hub 370.44 um. Before we took that height we routed the placed top
globally at it and at the generator's floor of 340.2 um, on the outline of
commit beb4157. The 340.2 um run used the same tree with
``EVB_DIE_HEIGHT = 2256.66`` and ``EVB_HUB_HEIGHT = 340.20`` in
``flow/outline.mk``. Both placed the top on the views of the first slice
routed at the new outline (the 340.2 um tree routed that slice again from
the same netlist and outline), and both met timing at placement.

.. list-table::
   :header-rows: 1

   * - hub (um)
     - die (um)
     - aspect
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow (tracks)
     - die over 100%
     - peak
     - WNS (ns)
   * - 340.2
     - 2,971.20 x 2,256.66 (6.705 mm2)
     - 1.317
     - 1,484
     - 2,443
     - 490
     - 1,718
     - 6,135
     - 1.2%
     - 117%
     - 0.00
   * - 370.44
     - 2,971.20 x 2,286.90 (6.795 mm2)
     - 1.299
     - 1,141
     - 269
     - 332
     - 162
     - 1,904
     - 0.0%
     - 102%
     - 0.00
   * - 370.44, tracks kept
     - 2,971.20 x 2,286.90 (6.795 mm2)
     - 1.299
     - 1,932
     - 105
     - 663
     - 92
     - 2,792
     - 0.2%
     - 125%
     - 0.00

Note that the two runs did not route alike. At 370.44 um the router stalled
at about 2,920 tracks, then fell back to closer tracks on Metal4 (its
Metal4 resources went from 377,337 to 438,134) and started again, while
the 340.2 um run kept to the tracks. We therefore routed the 370.44 um
placement once more with the tracks kept, which is the third row. The
comparison below holds for either row.

``scripts/congestion_nets.py`` bins the overflow of the router's congestion
report by the regions of ``flow/outline.mk`` and names each net by the
pins that it reaches through buffers, inverters and delay cells. A gcell's
overflow is shared evenly among the nets that the report gives for it. A
gcell across a slice's edge counts with the central channel.

.. list-table::
   :header-rows: 1

   * - region
     - 340.2 um
     - 370.44 um
     - 370.44 um, tracks kept
   * - hub
     - 3,535 (57.6%)
     - 378 (19.9%)
     - 167 (6.0%)
   * - hub channels, between the hub and the slice rows
     - 705 (11.5%)
     - 85 (4.5%)
     - 50 (1.8%)
   * - central channel north of the hub
     - 1,885 (30.7%)
     - 1,439 (75.6%)
     - 2,571 (92.1%)
   * - central channel south of the hub
     - 5 (0.1%)
     - 2 (0.1%)
     - 0
   * - over the slices
     - 5 (0.1%)
     - 0
     - 4 (0.1%)

.. list-table::
   :header-rows: 1

   * - nets (share of the overflow)
     - 340.2 um
     - 370.44 um
   * - register port, pins to the hub
     - 35.9%
     - 73.6%
   * - shifter words and credits
     - 19.0%
     - 5.9%
   * - ``rx2``, ``rx3``, ``tx0`` and ``tx1``, across the hub to the far slices
     - 10.6%
     - 3.3%
   * - record lookups and context opens
     - 10.0%
     - 3.8%
   * - counters and their read path
     - 8.6%
     - 4.5%
   * - logic that reaches no named pin through buffers
     - 10.5%
     - 3.1%
   * - test and scan
     - 2.9%
     - 2.7%
   * - clock and reset
     - 2.2%
     - 2.9%
   * - slot sequence
     - 0.4%
     - 0.2%

At 340.2 um most of the overflow is east-west (Metal3 and Metal5) in the
hub. A map of the report's gcells shows bands across the full hub height,
and the widest is at the hub's centre, where the shifter's region
(x = 1,255.68 to 1,715.52 um) takes 2,359 tracks with its part of the hub
channels. The record SRAM's east end (x = 700 to 900 um) takes 1,000 and
the hub east of the shifter 691. Every east-west route passes the centre,
so the west slices' shifter words, the far slices' link routes, the
counters' read path and the record lookups meet there on their way between
the die's halves. The lower hub has 72 fewer tracks on each of Metal3 and
Metal5, and the shifter's region, held at 35% density, is 37 um wider.
A typical gcell at the centre::

    violation type: Horizontal congestion
            srcs: ... net:rx2_data[42] net:rx2_data[45] net:tx0_data[42] net:tx0_data[44] net:tx0_data[47] net:u_shifter.credit_in\[74\] net:u_shifter.credit_in\[78\] net:u_shifter.input_word\[118\] ...
            comment: capacity:21 usage:25 congestion:4
            bbox = (1447.2000, 1101.6000) - (1454.4000, 1108.8000) on Layer -

At 370.44 um the hub and its channels keep 463 tracks (217 with the tracks
kept), spread over the SRAM's east end, the shifter's region and the hub
east of it. The rest is north-south (Metal2 and Metal4) in the central
channel north of the hub. The register port's 81 pins stand on the north
edge at the channel (x = 1,447 to 1,524 um), and their routes run the
slice's full height down the 29.76 um channel between ``u_slice1`` and
``u_slice3``. A row of that channel's gcells holds 71 tracks (7, 21, 16, 21
and 6 at y = 1,792.8 um) and carries 82 routes::

    violation type: Vertical congestion
            srcs: net:net1172 ... net:reg_ack net:reg_addr[4] net:reg_addr[6] net:reg_addr[8] net:reg_rdata[15] net:reg_rdata[19] net:reg_wdata[10] ...
            comment: capacity:21 usage:24 congestion:3
            bbox = (1476.0000, 1836.0000) - (1483.2000, 1843.2000) on Layer -

The channel's length and width come from the slice height and
``EVB_CHANNEL``, so this overflow does not depend on the hub height. The
router shared it out differently in each run (1,439 to 2,571 tracks).
Curing it means moving the register port's pins or widening the channel.

The hub at 340.2 um overflows by 6,135 tracks, mostly across the hub's
centre, while 370.44 um leaves 1,904 (2,792 with the tracks kept), mostly
in the central channel north of the hub. The outline generator's minimum
hub of 340.2 um therefore stays only as a floor, and the 1.3:1 die gives
the hub 370.44 um.

To reproduce, run ``make grt-evb`` on the committed outline and then::

    python3 scripts/congestion_nets.py build/evb/grt/congestion.rpt build/evb/grt/grt.def

For the 340.2 um run set the two values above in ``flow/outline.mk``
first. The script reads the outline from that file, and values given on
its command line (``EVB_DIE_HEIGHT=2256.66 EVB_HUB_HEIGHT=340.20``) take
precedence, for a run whose outline is no longer the committed one. It
fails on a missing file, a report line that it cannot parse, a net that
the DEF lacks or a DEF whose die differs from the outline.

We did not run detailed routing at 340.2 um, and this study did not run it
at 370.44 um either. Each height was routed once with one seed. The report
names no layer for a gcell, so the regions are split by direction only.
The net shares count each net of a gcell alike, whatever tracks it takes.
Heights between the two, the fix of the central channel and timing after
routing were not tried.
