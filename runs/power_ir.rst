Power of the bench runs and the flat static drop
================================================

The specification limits the static drop of the whole die to 2% of the
supply (24 mV) at 1.25 times power-virus power. Sign-off judges each level
alone, the top from its taps to the slices' strap pins and each slice from
its straps down, so the figure over both levels in series needs a run of
our own. ``make power-runs`` gives the power of the ``virus`` and
``sustained`` runs on the final netlists, and ``make flat-ir`` solves the
supply grid of the whole die with those powers.

How the power is found
----------------------

The bench runs on the RTL in the simulator, once to print its steady window
and once more, cut at the end of that window, to write the activity of the
design over it. ``scripts/power_runs.py`` maps that activity onto each
level's netlist: a register by its name, an SRAM pin by the wrapper signal
that drives it, a port by its name, and at the top each slice pin by the
port of that slice's instance. Every register of both levels is found
(5,504 in a slice, 3,990 at the top). The router's ``report_power`` then
gives each level at the typical corner (1.2 V, 25 C), the slice once for
each of ``u_slice0`` to ``u_slice3`` on its own SPEF, and the top with the
slices as blocks. Both levels are copied to ``build/power/inputs`` first,
so that the power and the drop read the same layout. This run read the
routed slice of its sign-off run (commit b54d551) and the top's final stage
as the flow of commit 5b004c0 left it. That stage has no SPEF yet, so
``scripts/power.tcl`` extracts the top with the platform's rules.

Nets between registers get their activity by propagation, which takes the
inputs of each gate as independent. Through the ECC and CRC trees that
gives densities up to 11 transitions a nanosecond, far beyond what a
zero-delay run can give, and a slice read 141.6 mW. We hold every
propagated output to one transition per cycle of the fastest clock, the
most such a run gives, and the slice then reads 99.6 mW against the 99.3 mW
that its sign-off run found over the same window from a gate-level run.

.. list-table:: A slice in the virus window (mW)
   :header-rows: 1

   * - group
     - propagated
     - held to one transition a cycle
     - sign-off run of the slice
   * - sequential
     - 29.7
     - 23.0
     - 31.1
   * - combinational
     - 59.3
     - 24.5
     - 15.6
   * - clock
     - 13.8
     - 13.3
     - 13.8
   * - macro (6 SRAMs)
     - 38.8
     - 38.8
     - 38.8
   * - total
     - 141.6
     - 99.6
     - 99.3

The totals agree, but the split between sequential and combinational does
not, so single cells can still be far off. The two buffers in the ingress
channel with the most power in our table (0.87 mW each) never switch in the
sign-off run.

Power
-----

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - run
     - level
     - total
     - internal
     - switching
     - leakage
     - clock
     - macro
   * - virus (25,600 ns)
     - each slice
     - 99.5 to 99.6
     - 73.0
     - 26.6
     - 0.009
     - 13.3
     - 38.8
   * - virus
     - top
     - 31.8
     - 13.5
     - 18.3
     - 0.007
     - 7.0
     - 1.0
   * - virus
     - die
     - 430.2
     - 305.5
     - 124.7
     - 0.042
     - 60.2
     - 156.2
   * - sustained (51,200 ns)
     - each slice
     - 90.6 to 90.8
     - 68.1
     - 22.6
     - 0.009
     - 13.3
     - 37.3
   * - sustained
     - top
     - 31.7
     - 13.4
     - 18.3
     - 0.007
     - 7.0
     - 1.0
   * - sustained
     - die
     - 394.5
     - 285.9
     - 108.5
     - 0.042
     - 60.2
     - 150.1

The top's macro figure is the record SRAM (0.04 mW) and the slices' drive
of the top's wires (0.14 mW a slice). The four slices differ by less than
0.2%, since every link carries the same load in both runs.

How the drop is found
---------------------

``scripts/flat_ir.py`` reads the special wiring of the top's DEF and of the
slice's DEF, the slice placed four times at its instances' places (R0 in
the south, mirrored in the north). Every wire is a chain of resistors
along its centre line between the points that lie on it, with the
technology LEF's sheet resistance, and a via has its cut layer's resistance
divided by its cuts. Pieces of one layer on one centre line are one piece
of metal, which is how each slice strap joins the top strap that lies on it
(220 of 220). A cell draws its power times 1.25 over 1.2 V at the middle of
its VDD and VSS rails, and an SRAM splits its current evenly over the Via4
arrays onto its own pins. The twelve taps, as ``flow/floorplan.py`` places
them, are held at zero drop, and each net is solved by conjugate gradients
with a Jacobi preconditioner (235,000 nodes a net, 3,200 iterations).

A tap on no wire, a cell with no rail, an SRAM with no via onto its pins,
load that no path joins to a tap, a solve that does not converge or feeds
that do not carry the load all fail the run. The figure judged against
24 mV is the worst drop of either net, as sign-off judges each supply net.
The report also gives the worst loss of one cell, its VDD drop and its VSS
rise together.

Checks of the solver
--------------------

``make flat-ir-check`` holds the solver to a TopMetal1 strap worked out by
hand, and the routed slice alone, its straps held as sign-off holds them,
to the slice's sign-off figure.

.. list-table::
   :header-rows: 1

   * - case
     - solver
     - by hand or sign-off
   * - 10 mA at the end of a 1,000 x 10 um strap, through 4 TopVia1 cuts, 5 um of Metal5 and 36 Via4 cuts
     - 38.272 mV
     - 38.272 mV
   * - the same current in 100 equal loads along the strap
     - 10.636 mV
     - 10.636 mV
   * - slice alone on the power table of its sign-off run (99.3 mW)
     - 1.90 mV VDD, 1.79 mV VSS
     - 1.64 mV
   * - slice alone on our virus power (99.6 mW)
     - 2.51 mV VDD, 2.41 mV VSS
     - 1.64 mV

On the same power table our drop at each cell follows sign-off's closely
(correlation 0.98, median ratio 1.03 on VDD and 1.05 on VSS), but the
worst cell reads 16% higher, since each cell draws at one point of its rail.
Our own power gives another 0.6 mV, from the few cells whose activity the
propagation overstates.

``make flat-ir-bad`` runs two faulty inputs, from ``tests/cases/ir_bad``,
and requires each to fail for its own reason:

::

    FAIL virus: 1 feed points lie on no wire of VDD, first (1593.84, 5.25) on TopMetal1
    FAIL virus: the worst drop 339.69 mV is above 24 mV

The first is the top's DEF with the south VDD bar cut under its middle tap,
the second the die fed from one tap a net.

Results
-------

::

    flat drop, virus: 1.25 x power, 1.2 V, 448.1 mA drawn
      slice straps joined to top straps: 220 of 220
      worst VDD drop 21.57 mV (1.80%), feeds carry 77, 77, 72, 72, 75, 75 mA
      worst VSS drop 18.54 mV (1.55%), feeds carry 79, 79, 72, 72, 73, 73 mA
      worst supply loss of one cell (VDD drop plus VSS rise) 40.08 mV at u_slice3/rebuffer13124
      judged: the worst drop of either net, 21.57 mV against 24 mV: PASS

.. list-table:: Flat drop at 1.25 times each run's power (mV)
   :header-rows: 1

   * - run
     - drawn (mA)
     - worst VDD
     - worst VSS
     - worst cell, VDD and VSS together
     - worst VDD outside the slices
   * - virus
     - 448.1
     - 21.57
     - 18.54
     - 40.08
     - 21.11
   * - sustained
     - 410.9
     - 19.64
     - 16.50
     - 35.96
     - 19.50
   * - virus, alternating payload
     - 397.6
     - 21.21
     - 18.78
     - 39.47
     - 21.21

Both runs pass, the virus with 2.4 mV to spare on VDD. Most of the drop is
in the bars. The south VDD bar alone drops 17.5 mV at x = 2,114 um and
16.6 mV at x = 1,066 um, midway between its taps, against 1.3 mV and
0.6 mV beside them, and the slice's own share is about 2.5 mV. The worst
spots therefore lie in the slices' logic between two tap columns, in the
channels between the SRAM strips, where the ECC logic draws most. The
worst VDD spot is at (2,127.36, 2,222.64) in ``u_slice3`` (21.57 mV), with
its mirror at (2,127.36, 230.58) in ``u_slice2``, and the next ones at
x = 1,283 um in ``u_slice0`` and ``u_slice1`` (21.42 mV). The maps are
``build/ir/RUN/ir_RUN.png``.

If the loss of one cell, VDD and VSS together, were judged instead, every
run would fail by 12 to 16 mV.

Payload order of the virus
--------------------------

``make flat-ir-order`` runs the virus with ``+virus_order=alternate``
(0xAAAA..., 0x5555... from word to word) against the default order (two
words of each). The alternating order takes 16 mW less from each slice,
since each SRAM of a pair then always sees one pattern, and 15.6 mW more
from the top, whose shifter wires now switch every word. The die draws 11%
less. The worst spots move from the slices to the hub, along the rows at
y = 1,035.72 and 1,417.50 um, and the worst drop of either net changes by
less than 0.4 mV, so the default order stays the harder case for power and
the two orders are alike for the drop.

.. list-table:: Virus payload order (mW and mV)
   :header-rows: 1

   * - order
     - slice
     - top
     - die
     - worst VDD
     - worst VSS
   * - pairs (default)
     - 99.6
     - 31.8
     - 430.2
     - 21.57
     - 18.54
   * - alternating
     - 83.6
     - 47.4
     - 381.7
     - 21.21 (-0.36)
     - 18.78 (+0.24)

Layout of commit 6bedebc
------------------------

The figures above were taken on the first routed top. The top then got its
ECO at the slices' clock pins, the dangling repair buffers removed, rows cut
4 um around the record SRAM and a Metal5 rail under each VDD bar, tied to
it by 114 TopVia1 arrays (11 x 8 cuts) between the bridges. On the final
layout of commit 6bedebc, the
virus run draws 430.7 mW (448.7 mA at 1.25 times) and the drop is 19.61 mV
on VDD and 18.45 mV on VSS; the sustained run 18.37 and 17.33 mV.

To see what the rail alone gives, its boxes and vias were taken out of a
copy of the same DEF and the virus drop solved again. The hot spots are the
same places, so the list below holds before and after. The rail moves the
worst VDD drop from 21.97 to 20.41 mV on that layout; the VSS drop does not
change, since VSS has no rail (the VDD bridges cross under its bar).

.. list-table:: Worst VDD spots of the virus run, without and with the rail (mV)
   :header-rows: 1

   * - place (x, y in um)
     - level
     - without
     - with
   * - (17.76, 1,270.08)
     - top, hub's west end
     - 21.97
     - 20.41
   * - (2,127.36, 230.58)
     - u_slice2
     - 21.40
     - 19.35
   * - (2,127.36, 2,222.64)
     - u_slice3
     - 21.38
     - 19.33
   * - (1,283.28, 502.74)
     - u_slice0
     - 21.38
     - 19.62
   * - (1,283.28, 1,950.48)
     - u_slice1
     - 21.37
     - 19.61
   * - (17.76, 1,209.60)
     - top, hub's west end
     - 21.04
     - 19.47

The slices' spots lie midway between taps, where the bars carry the most
current. The two at the hub's west end are cells 40 um along their Metal1
rails from the first VDD strap; a local strap there would take about 1 mV
more off, and was not added. The rows cut around the record SRAM then
moved the placement a little, which gives the 19.61 mV above.

With the alternating order that layout drew 382.4 mW (the slices
83.6 mW each, the top 48.2 mW) and dropped 21.12 mV on VDD and 19.88 mV on
VSS, more than the default order although it drew 11% less. Its worst
spots were in the top, on the rows at the hub's north and south edges
beside the shifter (1,463.28, 1,406.16 um, 21.12 mV), which the shifter's
extra switching feeds. Both orders passed; sign-off's own drop check sees
only the default one.

Layout of commit 1973fef
------------------------

The top's gated clock trees then lost their non-default rule, ``bist_mode``
became timed again, and the slice's ECO took the scaled extraction rules,
so both levels were laid out again. ``make flat-ir`` and
``make flat-ir-order`` on the final stage of commit 1973fef:

.. list-table:: Flat drop at 1.25 times each run's power, layout of commit 1973fef
   :header-rows: 1

   * - run
     - die (mW)
     - slice (mW)
     - top (mW)
     - drawn at 1.25 times (mA)
     - worst VDD (mV)
     - worst VSS (mV)
     - worst spot
   * - virus
     - 427.8
     - 99.4
     - 30.1
     - 445.6
     - 19.43
     - 18.67
     - (2,034.48, 1,942.92) in ``u_slice3``
   * - sustained
     - 390.2
     - 90.1
     - 30.1
     - 406.5
     - 17.69
     - 16.61
     - (2,034.48, 510.30) in ``u_slice2``
   * - virus, alternating payload
     - 374.8
     - 82.6
     - 44.4
     - 390.5
     - 18.62
     - 18.18
     - (1,809.84, 1,383.48) in the top

The default order is again the harder case, by 0.81 mV on VDD and 0.49 mV
on VSS. The alternating order's worst spots stay in the hub beside the
shifter, now 2.5 mV lower than on the earlier layout: the top draws
44.4 mW there instead of 48.2 mW with its clock gates' trees routed on
plain wires. The worst supply loss of one cell, VDD drop and VSS rise
together, is 37.68 mV (``u_slice3/rebuffer3353``) in the virus run; it is
not the judged figure. The maps are ``build/ir/RUN/ir_RUN.png``; those of
the virus and sustained runs on this layout are copied here, as
``make flat-ir`` wrote them (VDD drop on the left, VSS rise on the right,
both on one scale from 0 to the run's worst drop):

.. image:: ir_virus.png
   :alt: flat drop of the virus run at 1.25 times its power, layout of commit 1973fef

.. image:: ir_sustained.png
   :alt: flat drop of the sustained run at 1.25 times its power, layout of commit 1973fef

The drop is lowest at the taps on the north and south bars and along the
central channel, and highest midway between tap columns, as in the list of
hot spots above.

Time
----

On three pinned threads: ``power-runs`` 46 s for both runs (each RTL run
takes 1 s), ``flat-ir`` 2.3 minutes with the power runs (46 s a drop run,
under 0.5 GB), ``flat-ir-check`` 11 s, ``flat-ir-bad`` 57 s and
``flat-ir-order`` 2.2 minutes.

What the model leaves out
-------------------------

- Activity between registers is propagated, not simulated on the gates,
  and held to one transition a cycle. Glitches are not counted, and single
  cells can be far from a gate-level run although the totals agree.
- The top's parasitics are our own extraction with the platform's rules at
  one corner, until its final stage brings a SPEF.
- Power is at the typical corner only.
- Wires are one-dimensional along their centre lines. Via landings, the
  spreading of current in wide metal and the pads of the via stacks add no
  resistance.
- Each cell draws at one point in the middle of its rails, and an SRAM
  evenly over its Via4 arrays. The SRAMs' own Metal4 pins and grid are not
  modelled.
- The taps are ideal points on the bars. The chip's TopMetal2, bumps and
  package are outside the model.
- The drop is static, from average current. Decoupling and dynamic drop are
  not analysed.
- The slices' drive of the top's wires is spread over their own cells in
  proportion to their power.
- The small Metal5 pieces of the top's grid in the central channel join
  nothing and are left out.

Final layouts at the new outline
--------------------------------

``make flat-ir`` on the final layouts, the clean build of commit 0e78c4e,
at 1.25 times power, solves the virus run in both payload orders and
judges the higher. The rail stacks are widened at the hot spots of two
rounds (runs: IR hot spots). The same run on the earlier builds of commits
99ad893 and b0e6967, whose floorplan and placement had read older
constraints (runs: Slice at the new outline, Clean build), gave 19.61 mV
VDD and 17.94 mV VSS with the default order judged.

.. list-table:: Power at the typical corner by level (mW)
   :header-rows: 1

   * - run
     - each slice
     - top
     - die
   * - ``virus``, pairs
     - 102.2 to 102.4
     - 30.0
     - 439.3
   * - ``virus``, alternating
     - 84.6 to 84.7
     - 44.2
     - 382.9
   * - ``sustained``
     - 92.3 to 92.4
     - 29.9
     - 399.4

.. list-table:: Flat drop at 1.25 times power (mV)
   :header-rows: 1

   * - run
     - current
     - VDD
     - VSS
     - worst level
   * - ``virus``, alternating (judged)
     - 398.8 mA
     - 19.67
     - 18.40
     - top, both rails
   * - ``virus``, pairs
     - 457.6 mA
     - 19.54
     - 18.20
     -
   * - ``sustained``
     - 416.1 mA
     - 17.63
     - 16.22
     -

In the judged order each VDD feed carries 65 to 67 mA. The worst spots lie
in the hub's channels, where repair buffers gather (runs: IR hot spots).
Against the first full pass (19.43 / 18.67 mV on the die of 3,199.68 um)
the straps are shorter and the slices denser, and the drop stays near
19.5 mV; without the widened stacks the same outline gave 22.56 mV in the
alternating order. The maps of the virus and sustained runs
(``runs/ir_virus.png``, ``runs/ir_sustained.png``) are those of this run,
the virus map in the judged, alternating order. The faulty inputs still fail: with the
south VDD bar cut under its middle tap the solver stops on the feed point
at (1,479.60, 5.25), and fed from one south-west tap a net the drop reads
far above 24 mV.
