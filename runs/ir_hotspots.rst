IR hot spots
============

The flat solve (``make flat-ir``) lists the hot spots of the drop at 1.25
times virus power: the highest point of a rail within 3 mV of the judged
figure, with no higher point of its net within one strap pitch (57.12 um).
The virus run is solved in both payload orders and judged in the one with
the higher drop. Each spot comes with its strap's share of the drop, the
local share below the strap, the nearest SRAM and the current drawn within
28 um. We cleared the spots in two rounds, each time at their cause, and
rebuilt the affected levels from global routing.

Round 1, the hub
----------------

On the first layout at the new outline (commit f6af9eb) the alternating
order was judged at 22.56 mV VDD and 20.72 mV VSS, with three spots, all in
the hub::

    VDD  (1341.84, 1345.68)  22.56  evb_top    27.6  16.25   6.31   202.5   0.91, 5 0.07, evb_top/rebuffer43071 0.038
    VSS  (1319.28, 1341.90)  20.72  evb_top    23.5  14.95   5.78   206.3   0.97, 7 0.09, evb_top/rebuffer43071 0.038
    VDD  ( 441.12, 1073.52)  20.15  evb_top    16.3  12.56   7.59     9.5   0.85, 0 0.00, evb_top/input922 0.052

Two lie in the north hub channel west of the central channel, where repair
buffers for the north-west slice's egress routes gather (0.9 mA within
28 um), and one on a rail stub beside the record SRAM, fed from one stack.
Their local share, 5.8 to 7.6 mV, is the via stacks': four cuts a level of
20 ohm each, about 21 ohm a stack. ``flow/hotspots.tcl`` redraws the stacks
nearest each listed spot, four rows up and down, with as many cuts as the
strap allows (19 a level, 9 TopVia1, about 5 ohm), before any signal is
routed. It ran in the top's pre-route hook on the committed list
``flow/ir_hotspots_1.csv``: 34 stacks. The three spots fell by 4.2 to
5.2 mV, and the default order became the judged one at 20.79 mV.

Round 2, the slices
-------------------

On that layout (commit 453cb87) 58 of the 65 spots lay in the slices, in
pairs, since the four slices are one block: rail stubs beside the SRAM
strips fed from one stack (east of the ingress odd macro, local share
5.0 mV, the worst), repair buffer groups, single large clock buffers, and
spots where the strap's own share dominates. The slice's pre-route hook now
widens the stacks at the list ``flow/ir_hotspots_2.csv`` (430 stacks), and
the top's at both lists (126 stacks). Both levels routed with no violation.

The denser slice draws more current from a smaller area, so we looked at
the strips' Metal5 feeds too. None of the 65 spots lies over an SRAM
strip; the strips show as the lighter rectangles of the map, lower than the
logic around them, since their Metal5 stripes cross every macro supply pin
at a 20 um pitch and rise to the straps. The stubs beside the strips are
Metal1 rails of the logic, not the macros' feeds. The slice's own sign-off
drop stays at 0.150% against its 0.4%.

Clock buffers cause a share of the spots, but never as a bunch: in each
case one buffer of 25 to 60 uA sits on the rail, and no two clock cells
over 20 uA share a rail within 10 um. Spreading them would not move that
buffer, so the stacks beside it were widened instead. The requirements
expected the peak where clock buffers bunch near the south-west slice;
this layout shows no such place. The trunk's buffers stand in the central
channel on the lowest drop of the die, and the slices draw within 0.2% of
each other.

.. list-table:: Flat drop at 1.25 times virus power, by layout (mV)
   :header-rows: 1

   * - layout
     - virus, VDD / VSS
     - alternating, worst
     - sustained, VDD / VSS
     - judged
   * - commit f6af9eb, no widened stacks
     - 20.86 (worst)
     - 22.56 / 20.72
     - 18.83 / 17.45
     - 22.56
   * - commit 453cb87, list 1 in the top
     - 20.79 / 19.14
     - 18.38
     - 17.88 / 16.38
     - 20.79
   * - commit 99ad893, both lists
     - 19.62 / 18.01
     - 19.17
     - 17.61 / 16.84
     - 19.62
   * - commit b0e6967, top's clock ECO
     - 19.61 / 17.94
     - 18.95
     - 17.61 / 16.76
     - 19.61
   * - commit 0e78c4e, clean build (final)
     - 19.54 / 18.20
     - 19.67 / 18.40
     - 17.63 / 16.22
     - 19.67

The layouts of the first four rows were built in a folder whose
floorplan and placement stages still read the constraints that the flow
had first derived, from before the slice's reset budget changed (runs:
Slice at the new outline, Clean build). Their rounds and figures stand for
those builds. The final layout is the clean build of commit 0e78c4e, with
both lists' stacks, on which the spots were measured again.

Every spot
----------

The table holds every listed spot once; a spot in the slices stands for
both copies of the same place, and the die place given is the worse copy.
Spots 1 to 3 are from the alternating order on commit f6af9eb and are
measured after in the same order; the others are from the default order on
commit 453cb87. "After" is the final layout (commit 0e78c4e), in the same
payload order as "before". Setup and hold are sign-off's worst slack of the
spot's level in every mode at both corners: before its stacks (slice of
commit 3fd47e9, top of commit f6af9eb) and on the final layout. Flat timing
on the final layout gives +0.209 ns of setup and +0.131 ns of hold (runs:
Flat timing of the routed levels); it was not run before the stacks.

.. list-table:: Hot spots at 1.25 times virus power, before and after their stacks were widened
   :header-rows: 1

   * - spot
     - rail
     - place (um): in its level, and in the die for the worse copy
     - cause
     - drop before (mV)
     - fix
     - drop after (mV)
     - setup / hold before (ns)
     - setup / hold after (ns)
   * - 1
     - VDD
     - (1341.84, 1345.68), hub
     - group of repair buffers, 0.91 mA within 28 um (local 6.31 mV)
     - 22.56
     - stacks widened, list 1
     - 18.14
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 2
     - VSS
     - (1319.28, 1341.90), hub
     - group of repair buffers, 0.97 mA within 28 um (local 5.78 mV)
     - 20.72
     - stacks widened, list 1
     - 17.19
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 3
     - VDD
     - (441.12, 1073.52), hub
     - rail stub beside an SRAM, fed from one stack (local 7.59 mV)
     - 20.15
     - stacks widened, list 1
     - 15.30
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 4
     - VDD
     - (912.00, 325.08) in u_slice1, u_slice0, die (927.36, 1935.36)
     - rail stub beside an SRAM, fed from one stack (local 5.00 mV)
     - 20.79
     - stacks widened, list 2 (slice)
     - 18.02
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 5
     - VDD
     - (1435.92, 703.08) in u_slice3, u_slice2, die (2936.40, 1557.36)
     - clock buffer ``clkbuf_leaf_6_core_clk`` (40 uA) on the rail (local 1.88 mV)
     - 19.42
     - stacks widened, list 2 (slice)
     - 17.92
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 6
     - VSS
     - (1001.52, 321.30) in u_slice1, u_slice0, die (1016.88, 1939.14)
     - group of repair buffers, 0.50 mA within 28 um (local 3.56 mV)
     - 19.14
     - stacks widened, list 2 (slice)
     - 16.29
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 7
     - VDD
     - (942.96, 574.56) in u_slice1, u_slice0, die (958.32, 1685.88)
     - clock buffer ``clkbuf_2_0_0_core_clk`` (59 uA) on the rail (local 2.09 mV)
     - 18.97
     - stacks widened, list 2 (slice)
     - 17.49
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 8
     - VDD
     - (1447.44, 869.40) in u_slice3, u_slice2, die (2947.92, 1391.04)
     - clock buffer ``clkbuf_leaf_73_core_clk`` (26 uA) on the rail (local 1.19 mV)
     - 18.76
     - stacks widened, list 2 (slice)
     - 17.82
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 9
     - VDD
     - (1204.80, 483.84) in u_slice1, u_slice0, die (1220.16, 1776.60)
     - clock buffer ``clkbuf_3_1_0_core_clk`` (49 uA) on the rail (local 2.20 mV)
     - 18.68
     - stacks widened, list 2 (slice)
     - 17.60
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 10
     - VDD
     - (423.12, 483.84) in u_slice2, u_slice3, die (1923.60, 510.30)
     - clock buffer ``clkbuf_7_1_0_core_clk`` (53 uA) on the rail (local 1.94 mV)
     - 18.61
     - stacks widened, list 2 (slice)
     - 17.34
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 11
     - VDD
     - (542.88, 710.64) in u_slice2, u_slice3, die (2043.36, 737.10)
     - rail stub beside an SRAM, fed from one stack (local 2.23 mV)
     - 18.60
     - stacks widened, list 2 (slice)
     - 17.84
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 12
     - VDD
     - (1092.48, 476.28) in u_slice1, u_slice0, die (1107.84, 1784.16)
     - load on a rail segment between stacks (local 1.78 mV)
     - 18.59
     - stacks widened, list 2 (slice)
     - 17.43
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 13
     - VDD
     - (524.88, 483.84) in u_slice2, u_slice3, die (2025.36, 510.30)
     - group of repair buffers, 0.38 mA within 28 um (local 1.83 mV)
     - 18.51
     - stacks widened, list 2 (slice)
     - 17.18
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 14
     - VDD
     - (1454.40, 551.88) in u_slice3, u_slice2, die (2954.88, 1708.56)
     - clock buffer ``clkbuf_leaf_68_core_clk`` (25 uA) on the rail (local 1.12 mV)
     - 18.38
     - stacks widened, list 2 (slice)
     - 17.47
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 15
     - VDD
     - (1446.48, 491.40) in u_slice3, u_slice2, die (2946.96, 1769.04)
     - load on a rail segment between stacks (local 1.28 mV)
     - 18.36
     - stacks widened, list 2 (slice)
     - 17.26
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 16
     - VDD
     - (1338.24, 952.56), hub
     - load on a rail segment between stacks (local 1.29 mV)
     - 18.31
     - stacks widened, list 2
     - 18.35
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 17
     - VDD
     - (1334.16, 446.04) in u_slice3, u_slice2, die (2834.64, 1814.40)
     - rail stub beside an SRAM, fed from one stack (local 1.57 mV)
     - 18.25
     - stacks widened, list 2 (slice)
     - 16.94
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 18
     - VDD
     - (66.00, 423.36) in u_slice1, u_slice0, die (81.36, 1837.08)
     - clock buffer ``clkbuf_leaf_4_core_clk`` (36 uA) on the rail (local 2.08 mV)
     - 18.15
     - stacks widened, list 2 (slice)
     - 16.34
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 19
     - VDD
     - (880.80, 476.28) in u_slice1, u_slice0, die (896.16, 1784.16)
     - group of repair buffers, 0.30 mA within 28 um (local 1.80 mV)
     - 18.15
     - stacks widened, list 2 (slice)
     - 17.31
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 20
     - VDD
     - (539.04, 627.48) in u_slice2, u_slice3, die (2039.52, 653.94)
     - rail stub beside an SRAM, fed from one stack (local 1.86 mV)
     - 18.13
     - stacks widened, list 2 (slice)
     - 17.74
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 21
     - VDD
     - (4.08, 816.48) in u_slice1, u_slice0, die (19.44, 1443.96)
     - load on a rail segment between stacks (local 1.54 mV)
     - 18.11
     - stacks widened, list 2 (slice)
     - 17.18
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 22
     - VDD
     - (9.12, 884.52) in u_slice1, u_slice0, die (24.48, 1375.92)
     - load on a rail segment between stacks (local 1.55 mV)
     - 18.11
     - stacks widened, list 2 (slice)
     - 17.39
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 23
     - VDD
     - (1335.84, 340.20) in u_slice3, u_slice2, die (2836.32, 1920.24)
     - rail stub beside an SRAM, fed from one stack (local 1.86 mV)
     - 18.08
     - stacks widened, list 2 (slice)
     - 16.90
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 24
     - VDD
     - (1094.16, 884.52) in u_slice1, die (1109.52, 1375.92)
     - mostly the strap's share (17.34 mV of 18.07)
     - 18.07
     - stacks widened, list 2 (slice)
     - 17.90
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 25
     - VDD
     - (1036.80, 876.96) in u_slice0, die (1052.16, 903.42)
     - mostly the strap's share (17.27 mV of 18.05)
     - 18.05
     - stacks widened, list 2 (slice)
     - 17.83
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 26
     - VDD
     - (1220.88, 816.48) in u_slice1, die (1236.24, 1443.96)
     - mostly the strap's share (17.07 mV of 18.03)
     - 18.03
     - stacks widened, list 2 (slice)
     - 17.54
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 27
     - VSS
     - (1239.36, 487.62) in u_slice1, u_slice0, die (1254.72, 1772.82)
     - clock buffer ``clkbuf_leaf_367_core_clk`` (27 uA) on the rail (local 2.81 mV)
     - 18.03
     - stacks widened, list 2 (slice)
     - 16.53
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 28
     - VDD
     - (1155.84, 733.32) in u_slice1, u_slice0, die (1171.20, 1527.12)
     - mostly the strap's share (17.18 mV of 18.03)
     - 18.03
     - stacks widened, list 2 (slice)
     - 18.10
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 29
     - VDD
     - (2954.88, 1050.84), hub
     - mostly the strap's share (17.51 mV of 18.02)
     - 18.02
     - stacks widened, list 2
     - 17.77
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 30
     - VDD
     - (1214.64, 816.48) in u_slice0, die (1230.00, 842.94)
     - mostly the strap's share (17.04 mV of 18.01)
     - 18.01
     - stacks widened, list 2 (slice)
     - 17.53
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 31
     - VDD
     - (523.44, 204.12) in u_slice2, u_slice3, die (2023.92, 230.58)
     - group of repair buffers, 0.37 mA within 28 um (local 2.22 mV)
     - 18.00
     - stacks widened, list 2 (slice)
     - 17.40
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 32
     - VDD
     - (463.92, 567.00) in u_slice2, u_slice3, die (1964.40, 593.46)
     - clock buffer ``clkbuf_6_3__f_core_clk`` (40 uA) on the rail (local 1.15 mV)
     - 17.96
     - stacks widened, list 2 (slice)
     - 17.17
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 33
     - VDD
     - (1454.64, 340.20) in u_slice3, u_slice2, die (2955.12, 1920.24)
     - load on a rail segment between stacks (local 1.46 mV)
     - 17.95
     - stacks widened, list 2 (slice)
     - 16.76
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 34
     - VDD
     - (1223.52, 884.52) in u_slice1, u_slice0, die (1238.88, 1375.92)
     - mostly the strap's share (17.13 mV of 17.94)
     - 17.94
     - stacks widened, list 2 (slice)
     - 17.75
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 35
     - VDD
     - (1282.80, 1292.76), hub
     - mostly the strap's share (17.17 mV of 17.93)
     - 17.93
     - stacks widened, list 2
     - 17.94
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 36
     - VDD
     - (1339.44, 1338.12), hub
     - mostly the strap's share (17.07 mV of 17.90)
     - 17.90
     - stacks widened, list 2
     - 17.43
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 37
     - VDD
     - (1564.56, 952.56), hub
     - clock buffer ``clkbuf_9_2_0_core_clk_trunk_5_out`` (29 uA) on the rail (local 2.52 mV)
     - 17.90
     - stacks widened, list 2
     - 16.18
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 38
     - VDD
     - (2954.88, 1232.28), hub
     - mostly the strap's share (17.51 mV of 17.89)
     - 17.89
     - stacks widened, list 2
     - 17.70
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 39
     - VDD
     - (1266.00, 763.56) in u_slice1, u_slice0, die (1281.36, 1496.88)
     - mostly the strap's share (17.01 mV of 17.88)
     - 17.88
     - stacks widened, list 2 (slice)
     - 17.52
     - +0.061 / +0.112
     - +0.173 / +0.067
   * - 40
     - VDD
     - (1275.36, 1035.72), hub
     - mostly the strap's share (17.17 mV of 17.83)
     - 17.83
     - stacks widened, list 2
     - 17.84
     - +0.032 / +0.046
     - +0.006 / +0.120
   * - 41
     - VDD
     - (870.00, 718.20) in u_slice1, u_slice0, die (885.36, 1542.24)
     - rail stub beside an SRAM, fed from one stack (local 1.34 mV)
     - 17.81
     - stacks widened, list 2 (slice)
     - 17.41
     - +0.061 / +0.112
     - +0.173 / +0.067

Spots whose drop is mostly the strap's share fall little or not at all,
since the stacks do not shorten the straps, and a few rose by up to
0.07 mV on the final layout.

Remaining spots
---------------

On the final layout the judged order is the alternating one, at 19.67 mV
VDD and 18.40 mV VSS, 4.3 mV under the limit. Its highest spots lie again
in the hub's channels, now the south one, where repair buffers for the
slices' egress routes gather::

    VDD  (1342.80,  945.00)  19.67  evb_top    28.6  15.91   3.76   206.3   1.43, 6 0.10, evb_top/rebuffer6942 0.045
    VDD  ( 720.96, 1345.68)  18.87  evb_top    22.1  14.07   4.79   143.9   0.41, 1 0.00, evb_top/rebuffer9639 0.033
    VSS  (1362.00,  941.22)  18.40  evb_top    19.2  15.19   3.21   203.1   1.34, 6 0.10, evb_top/rebuffer6942 0.045

They were not in either list, so their stacks were as drawn.

Round 3, the hub's remaining spots
----------------------------------

With the top's setup margin back (release 1.1), the top's pre-route hook
widens the stacks at a third list too, ``flow/ir_hotspots_3.csv``: the 60
spots of the top's own rails in both payload orders of the release 1.0 map.
The layout changed in other ways in the same build (buffers on the trigger
inputs, the ECO on the LEF's via resistance, the counters' clocks), so not
all of each change below is the stacks'. ``make flat-ir IR_TRACK=...``
reports the drop at each listed place again.

.. list-table:: Highest spots of the release 1.0 map, before and after their stacks (mV)
   :header-rows: 1

   * - spot
     - rail
     - place (um), hub
     - cause
     - drop before, strap share / local
     - fix
     - drop after
     - setup / hold before (ns)
     - setup / hold after (ns)
   * - 42
     - VDD
     - (1342.80, 945.00), south channel
     - group of repair buffers, 1.43 mA within 28 um
     - 19.67, 15.91 / 3.76
     - stacks widened, list 3
     - 17.72
     - +0.006 / +0.120
     - +0.261 / +0.083
   * - 43
     - VDD
     - (720.96, 1345.68), north channel
     - group of repair buffers, 0.41 mA within 28 um
     - 18.87, 14.07 / 4.79
     - stacks widened, list 3
     - 16.94
     - +0.006 / +0.120
     - +0.261 / +0.083
   * - 44
     - VSS
     - (1362.00, 941.22), south channel
     - group of repair buffers, 1.34 mA within 28 um
     - 18.40, 15.19 / 3.21
     - stacks widened, list 3
     - 16.51
     - +0.006 / +0.120
     - +0.261 / +0.083
   * - 45
     - VDD
     - (1340.40, 1345.68), north channel
     - repair buffers and output buffers, 0.86 mA within 28 um
     - 18.17, 16.50 / 1.66
     - stacks widened, list 3
     - 17.56
     - +0.006 / +0.120
     - +0.261 / +0.083
   * - 46
     - VDD
     - (1273.20, 1330.56), north channel
     - repair buffers, 0.55 mA within 28 um
     - 18.10, 16.38 / 1.72
     - stacks widened, list 3
     - 17.57
     - +0.006 / +0.120
     - +0.261 / +0.083

Setup and hold are the top's sign-off on release 1.0 and 1.1; flat timing
on release 1.1 gives +0.209 ns and +0.085 ns. Where the local share was
large (spots 42 to 44, 3.2 to 4.8 mV) the spots fell by 1.9 mV; where the
strap's share made most of the drop (spots 45 and 46, 16.4 to 16.5 mV of
18.1 to 18.2 mV) they fell by about 0.6 mV only. Near spot 42 the highest
listed point is now VSS at (1312.32, 941.22), 16.77 mV, of which the strap
makes 16.15 mV and the rail 0.62 mV: what is left there is set by the
distance from the taps, which stacks cannot shorten.

On release 1.1 the judged drop is 19.36 mV VDD and 17.91 mV VSS in the
default payload order (17.92 mV in the alternating one; sustained
17.73 mV and 16.36 mV), 4.6 mV under the limit, and the hub's worst is
18.24 mV. The highest spots are now at the east edge of the two east
slices, (2947.44, 752.22) and its mirror, at 19.36 mV, of which the strap
makes 17.66 mV and the rail 1.70 mV: they lie 471 um east of the nearest
feed point (5W/6), so their drop too is set by the distance from the taps.
They got no stacks of their own.

Not checked
-----------

- Flat timing was not run on the layouts before the stacks, so the timing
  columns are sign-off's for each level.
- Widening was the only fix tried. Extra straps on Metal5 in the logic band
  and moving the spots' buffers were not, and no clock buffers were
  spread, since none bunch.
- The DRC of the widened stacks is sign-off's, on the final layouts only.
