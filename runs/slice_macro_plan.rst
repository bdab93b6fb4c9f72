Slice macro plan at global route
================================

We judged the slice's SRAM plan by global routing of the placed slice, with
the synthesized netlist at ``CONTEXTS`` = 32 (39,147 cells, 0.797 mm2 with
scan flops) in the outline that area gives at 62%, 1,740.96 x 1,179.36 um.
Each try ran floorplan, placement with setup repair, and global routing, in
about 80 s on 8 threads. Slack is the placed design's at the slow corner with
ideal clocks.

First plan: all pins north
--------------------------

The first plan kept every strip's pins facing the hub, with 75.6 um escape
channels above the two outer strips and a narrow one (18.9 um) above the
third, and corridors of 100.8 um at the slice's ends. The two single 256x64
strips then overlap by only 30 um, one at each end, and enclose a pocket of
about 750 x 230 um east of the ingress odd macro and under the reassembly
odd one. The placer filled it with logic, whose wires all left through the
narrow channel under the reassembly macro. The router's worst spot, at
(864, 547) um where the two strips overlap, asked for 210% of the tracks
that detailed routing can fill, and 4.1% of the slice was over 100%.

Holding the channels to half density with partial blockages pushed the
cells out of the channels into the pocket and made it worse (19,740 tracks
over, 13% of the die).

Second plan: facing pairs
-------------------------

The even and odd macros of each buffer now face each other across one
channel, and the two middle strips stand back to back. The pocket is gone,
and each buffer's capture registers and ECC logic sit in its own channel.
The remaining overflow lay first in the corridors, then in the reassembly
channel, where the decoder gathers the 160 data and check bits read from
the three macros. Wider corridors, a taller reassembly channel and a lower
placement density cleared it. Partial blockages over the channels again made
it worse.

.. list-table::
   :header-rows: 1

   * - plan
     - corridors (um)
     - channels (um)
     - density
     - overflow (tracks)
     - die over 100%
     - peak
     - WNS (ns)
   * - all pins north
     - 100.8
     - 75.6, 75.6, 18.9
     - 0.60
     - 8,404
     - 4.1%
     - 210%
     - -0.65
   * - all pins north, half-density channels
     - 100.8
     - 75.6, 75.6, 30.2
     - 0.60
     - 19,740
     - 13.3%
     - 463%
     - -1.16
   * - facing pairs
     - 100.8
     - 75.6, 75.6
     - 0.60
     - 9,495
     - 5.0%
     - 148%
     - -0.28
   * - facing pairs
     - 269.8
     - 75.6, 75.6
     - 0.60
     - 4,966
     - 3.0%
     - 139%
     - -0.46
   * - facing pairs
     - 269.8
     - 94.5, 94.5
     - 0.60
     - 2,564
     - 1.7%
     - 129%
     - -0.60
   * - facing pairs
     - 269.8
     - 94.5, 132.3
     - 0.60
     - 1,141
     - 1.5%
     - 109%
     - -0.07
   * - facing pairs, half-density channels
     - 269.8
     - 94.5, 132.3
     - 0.60
     - 21,407
     - 14.1%
     - 160%
     - -1.60
   * - facing pairs
     - 269.8
     - 94.5, 132.3
     - 0.55
     - 58
     - 0.1%
     - 105%
     - -0.34

The WNS column moved with placement noise as much as with the plan. Every
failing path in these runs was an SRAM read (clock to ``A_DOUT``, then a
register), or the reset's recovery from ``core_rst_n``: the read register
then had an enable whose multiplexer added 0.24 to 0.58 ns, and the pair
store has since dropped it.

The plan kept is the last row. At ``CONTEXTS`` = 8 the slice shrinks to
1,569.60 x 1,039.50 um and its corridors to 181.44 um, and global routing
left 588 tracks over at 104% at most (see Placement of both levels at
``CONTEXTS`` = 8). Not checked: detailed routing, which would show whether
that last overflow closes.
