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
