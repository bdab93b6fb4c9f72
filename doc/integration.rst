Integration notes
=================

Europa-EVB is delivered as one hard block, ``evb_top``, in IHP SG13G2 at
160 MHz. Its four port slices and the hub are inside it and need no work
from the chip. This page gives what the chip needs to place the block,
supply it, clock it and time it against its views. The figures are those
of the final layout, the slice of commit 99ad893 placed four times in the
top of commit b0e6967, and each names the run that measured it. Pins and
registers are described in the interface description, and the budgets are
derived in the specification (Timing).

Both levels pass the project's sign-off on these layouts. The slice passed
with setup +0.051 ns and hold +0.087 ns in every mode at both corners. The
top passed all 30 of its checks with the slice signed off beneath it. Its
worst setup slack over every mode and corner is +0.172 ns and its worst hold
slack +0.123 ns, and DRC and LVS are clean. Sign-off's DRC did not check
metal density at either level, so density over the block is left to the
chip's own DRC.

Outline and pins
----------------

The block is a rectangle of 2,971.20 x 2,286.90 um (6.795 mm2), long side
east-west, as its abstract ``evb_top.lef`` from ``make views`` gives it. It
uses every layer up to TopMetal1, and its abstract blocks Metal1 to
TopMetal1 over the whole outline. TopMetal2 belongs to the chip.

Signal pins lie on the edges at the positions below. The positions are pin
centres along the edge, read from the same abstract and from the routed
DEF of the top. The link and serializer pins sit on Metal3 at a 0.84 um
pitch, level with the hub in the middle of the west and east edges. All
other pins sit on Metal4 at a 0.96 um pitch.

.. list-table:: Signal pins, layout of commit b0e6967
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
from TopMetal2 at six taps, three on each bar. Each VDD tap and its VSS tap
stand 12 um apart, centred on W/6, W/2 and 5W/6 of the die width. The
block's drop is measured from these twelve points, and sign-off takes the
same points (specification, Physical design, Power grid).

The bench's power-virus run draws 434.76 mW at the typical corner, which is
362 mA at 1.2 V, and its sustained run 395.58 mW (``make power-runs`` on the
final netlists of commits 99ad893 and b0e6967). The specification sets the
drop budget at 1.25 times virus power, 452.9 mA, and the currents below are
those of the flat drop run at that load (``make flat-ir`` on the same
layouts). The solve is linear, so at virus power itself each tap carries
1/1.25 of its figure.

.. list-table:: Supply taps on TopMetal1 and their current at 1.25 times virus power
   :header-rows: 1

   * - net
     - tap (x, y in um)
     - current (mA)
   * - VDD
     - (489.20, 5.25) and (489.20, 2,281.65)
     - 76 each
   * - VDD
     - (1,479.60, 5.25) and (1,479.60, 2,281.65)
     - 74 each
   * - VDD
     - (2,470.00, 5.25) and (2,470.00, 2,281.65)
     - 76 each
   * - VSS
     - (501.20, 15.75) and (501.20, 2,271.15)
     - 77 each
   * - VSS
     - (1,491.60, 15.75) and (1,491.60, 2,271.15)
     - 74 each
   * - VSS
     - (2,482.00, 15.75) and (2,482.00, 2,271.15)
     - 75 each

Inside the block the static drop may reach 2% of the supply (24 mV) from
the taps, for VDD and for VSS alike, at 1.25 times virus power. The same
flat run reads 19.61 mV on VDD and 17.94 mV on VSS. It solves the virus
run in both payload orders and judges the higher, and the alternating
order reads 18.95 mV. The chip's own drop up to the taps comes on top of
this and is the chip's to budget.

Clocks
------

``core_clk`` (160 MHz) enters at the south-west corner and ``reg_clk``
(40 MHz) in the middle of the north edge. The two are asynchronous, and the
block times no path between them other than by a maximum delay of one core
period. Each has its own tree inside the block. The specification allows
5.1 ns from the ``core_clk`` pin to any flop or SRAM clock pin, and 0.7 ns
of skew among them (specification, Timing, Clock insertion delay and
skew).

The table gives the arrival at every sink, measured flat with the slices'
netlists inside, the functional constraints read and the pins driven by
``sg13g2_buf_4`` (``make clock-latency`` on the final stages of commits
99ad893 and b0e6967). ``core_clk`` has 25,937 sinks, 25,887 flops and 50
SRAM clock pins, and ``reg_clk`` has 119 flops. Both levels are read on
their own extraction at nominal capacitance at every corner.

.. list-table:: Insertion delay and skew, layouts of commits 99ad893 and b0e6967 (ns)
   :header-rows: 1

   * - clock
     - corner
     - late min / mean / max
     - early min / mean / max
     - skew, late (early)
   * - ``core_clk``
     - slow
     - 3.061 / 3.292 / 3.436
     - 2.770 / 2.979 / 3.109
     - 0.375 (0.339)
   * - ``core_clk``
     - typical
     - 1.981 / 2.124 / 2.219
     - 1.792 / 1.921 / 2.007
     - 0.238 (0.215)
   * - ``core_clk``
     - fast
     - 1.358 / 1.458 / 1.526
     - 1.229 / 1.319 / 1.381
     - 0.168 (0.152)
   * - ``reg_clk``
     - slow
     - 0.786 / 0.797 / 0.804
     - 0.711 / 0.721 / 0.728
     - 0.019 (0.017)
   * - ``reg_clk``
     - typical
     - 0.509 / 0.515 / 0.520
     - 0.460 / 0.466 / 0.470
     - 0.011 (0.010)
   * - ``reg_clk``
     - fast
     - 0.353 / 0.357 / 0.361
     - 0.320 / 0.323 / 0.326
     - 0.007 (0.007)

The clock run was not repeated on the corner parasitics of ``make views``
for this layout. On those parasitics only the budgets' reference registers
were measured, as given under Port budgets.

Port budgets
------------

Every input is timed as driven by ``sg13g2_buf_4`` and every output as
loading 10 fF. Each budget is an input or output delay counted from the
mean clock arrival at the block's registers, so the chip's registers on a
port should be clocked at about that arrival, which the insertion delay
above gives. The minimum delay is 0 ns on every port. An input may then
change as soon as the block's registers are clocked, and a chip register
clocked with them meets hold on its own. The slack below is flat timing of
both levels on the ``make views`` netlists and corner parasitics, in the
functional mode, setup at the slow corner and hold at the fast one
(``make views-compare``, runs with the budgets' drivers, on the views of
commits 99ad893 and b0e6967).

.. list-table:: Port budgets and their worst slack, layouts of commits 99ad893 and b0e6967 (ns)
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget, ``func`` and ``bist``
     - budget, ``shift``
     - setup slack
     - hold slack
   * - west
     - ``rxP_data``, ``rxP_flags``, ``rxP_valid`` in
     - ``core_clk``
     - 2.5
     - 8
     - +0.499
     - +0.110
   * - west
     - ``rxP_ready`` out
     - ``core_clk``
     - 2.5
     - 8
     - +0.804
     - +0.595
   * - east
     - ``txP_data``, ``txP_flags``, ``txP_valid`` out
     - ``core_clk``
     - 2.8
     - 8
     - +0.331
     - +0.487
   * - east
     - ``txP_ready`` in
     - ``core_clk``
     - 2.8
     - 8
     - +0.842
     - +0.124
   * - south
     - ``trg_valid``, ``trg_event``, ``trg_bcid``, ``trg_type`` in
     - ``core_clk``
     - 3.4
     - 8
     - +0.336
     - +0.138
   * - south
     - ``trg_busy`` out
     - ``core_clk``
     - 3.4
     - 8
     - +0.518
     - +0.531
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in
     - ``reg_clk``
     - 12.5
     - 12.5
     - +8.693
     - +0.275
   * - north
     - ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 12.5
     - 12.5
     - +9.500
     - +0.285
   * - north ends
     - ``scan_*``, ``test_mode``, ``bist_*``
     - ``core_clk``, ``reg_clk`` for chain 19
     - 20% of the period
     - 20% of the period
     - see below
     - see below

The test pins are not part of that comparison. In the ``shift`` mode,
``scan_en`` is timed as an input with the test pins' budget and meets setup
by 21.226 ns at the slow corner, at the test enables of slice 3's clock
gates, in flat timing on each level's nominal extraction (``make
flat-timing`` on the final stages of commits 99ad893 and b0e6967). The
top's sign-off, which reads the slices by their timing view, gives
+20.637 ns for the same check. None of the test pins' paths is among the
ten worst boundary paths for hold in flat timing, and their own slack was
not listed.

The constraints take as the mean arrival the register whose clock arrives
nearest the mean of all registers. In the same flat runs that register and
its arrival are as below.

.. list-table:: Reference register of the budgets in flat timing, layouts of commits 99ad893 and b0e6967 (ns)
   :header-rows: 1

   * - clock
     - corner
     - register
     - late
     - early
   * - ``core_clk``
     - slow
     - ``u_monitor.fewest[6]``
     - 3.436
     - 3.109
   * - ``core_clk``
     - fast
     - ``u_slice1/u_parser.fifo_entry[31]``
     - 1.393
     - 1.261
   * - ``reg_clk``
     - slow
     - ``u_reg_port.read_capture[19]``
     - 0.821
     - 0.743
   * - ``reg_clk``
     - fast
     - ``u_reg_port.hold_wdata[21]``
     - 0.347
     - 0.314

With the block's Liberty view there is no register to refer to, so the
budgets are given from the clock pin. Add the late arrival to an input's
maximum delay and the early arrival to its minimum delay, and subtract the
early arrival from an output's maximum delay and the late one from its
minimum delay. For example, ``rx0_data`` at the slow corner gets
2.5 + 3.436 = 5.936 ns of maximum input delay against ``core_clk`` at the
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
found on the routed netlists of commits 99ad893 and b0e6967, where it
passed on all 20 chains, and ``make check-floorplan-evb
check-floorplan-slice`` traces the same lengths through the placed
netlists.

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
#. ``bist_done`` rises exactly 5,142 ``core_clk`` edges after the release,
   32.1 us at 160 MHz. ``bist_fail`` is then high if any SRAM failed, and
   ``BIST_RESULT`` holds a fail bit for each SRAM.
#. Leave BIST with another core reset with ``bist_mode`` low.

The 5,142 edges are those of the BIST testbench (Europa-EVB verification,
Memory BIST with placed faults), and ``make bist`` met them on the RTL and
on the routed netlists of commits 99ad893 and b0e6967. The ports take
nothing during BIST, and ``bist_done`` and ``bist_fail`` hold until the
next core reset.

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
fails the target. The set described here was written from the top of
commit b0e6967 and the slice of commit 99ad893.

.. list-table:: Hand-off views of ``evb_top``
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
     - extracted with the platform's rules, their capacitance times 1.12 at
       the slow corner and 0.88 at the fast one, close to sign-off's corners
   * - ``evb_top_func.sdc``, ``evb_top_shift.sdc``, ``evb_top_bist.sdc``
     - constraints of each mode
     - the sign-off constraints with the files that they source inlined,
       and each budget's reference register named as sign-off picks it at
       the slow corner (``u_monitor.counter_read[82]`` for ``core_clk``,
       ``u_reg_port.read_capture[19]`` for ``reg_clk``). Each copy is timed
       against its source, and all 1,539 figures agree

The timing view against flat timing
-----------------------------------

At the slow and fast corners, in the functional mode, ``make views-compare``
times the ports of ``evb_top`` once with the corner's view as a single
instance and once flat, with both netlists and their parasitics. The view's
budgets are given from the clock pin plus the flat run's reference arrival,
as in Port budgets above. Every data port is compared, and the tables give
the worst port of each group in flat timing and the largest difference over
the group at both corners, the view's slack minus flat slack.

The judged runs leave out the input drivers, as the views are written, and a
view fails when it is more than 20 ps more optimistic than flat timing at
any port. At no input does the view read more than 1 ps more optimistic
than flat timing. At every output it reads 18 ps or more pessimistic, and
at ``trg_busy`` up to 255 ps at the slow corner, because the view takes no
credit for the clock path that the launching register shares with the
reference register.

.. list-table:: View against flat timing, no input drivers, layouts of commits 99ad893 and b0e6967 (ns)
   :header-rows: 1

   * - edge
     - ports
     - setup, slow, flat / view
     - hold, fast, flat / view
     - largest view minus flat
   * - west
     - ``rxP_*`` in
     - +0.749 / +0.750
     - +0.100 / +0.100
     - +0.001
   * - west
     - ``rxP_ready``
     - +0.804 / +0.720
     - +0.595 / +0.544
     - -0.037
   * - east
     - ``txP_*`` out
     - +0.331 / +0.249
     - +0.487 / +0.436
     - -0.037
   * - east
     - ``txP_ready``
     - +1.062 / +1.062
     - +0.119 / +0.119
     - 0.000
   * - south
     - ``trg_*`` in
     - +0.710 / +0.710
     - +0.047 / +0.047
     - 0.000
   * - south
     - ``trg_busy``
     - +0.518 / +0.263
     - +0.531 / +0.494
     - -0.037
   * - north
     - ``reg_*`` in
     - +9.064 / +9.064
     - +0.195 / +0.195
     - 0.000
   * - north
     - ``reg_ack``, ``reg_rdata``
     - +9.500 / +9.458
     - +0.285 / +0.267
     - -0.018

With ``sg13g2_buf_4`` on every input, as the budgets assume, the view holds
each pin's wire as one lumped capacitance that the driver sees without the
wire's resistance in front of it, which moves the view by tens of
picoseconds at long input nets and at ``core_clk``. These runs are reported
and not judged. They read the view up to 67 ps optimistic for hold at
``trg_bcid[1]``, 51 ps for hold at ``reg_wdata[19]`` and 43 ps for setup at
``rx0_data[10]`` and ``tx3_ready``, all at the slow corner. A chip timed on
the view should keep that much margin at its inputs, or time the block
flat.

.. list-table:: View against flat timing, ``sg13g2_buf_4`` on every input, layouts of commits 99ad893 and b0e6967 (ns)
   :header-rows: 1

   * - edge
     - ports
     - setup, slow, flat / view
     - hold, fast, flat / view
     - largest view minus flat
   * - west
     - ``rxP_*`` in
     - +0.499 / +0.517
     - +0.110 / +0.082
     - +0.043
   * - west
     - ``rxP_ready``
     - +0.804 / +0.642
     - +0.595 / +0.562
     - -0.020
   * - east
     - ``txP_*`` out
     - +0.331 / +0.171
     - +0.487 / +0.454
     - -0.020
   * - east
     - ``txP_ready``
     - +0.842 / +0.875
     - +0.124 / +0.095
     - +0.043
   * - south
     - ``trg_*`` in
     - +0.336 / +0.331
     - +0.138 / +0.136
     - +0.067
   * - south
     - ``trg_busy``
     - +0.518 / +0.185
     - +0.531 / +0.511
     - -0.020
   * - north
     - ``reg_*`` in
     - +8.693 / +8.667
     - +0.275 / +0.297
     - +0.051
   * - north
     - ``reg_ack``, ``reg_rdata``
     - +9.500 / +9.448
     - +0.285 / +0.265
     - -0.020

The faulty case, a copy of the slow view whose ``tx0_data`` leaves up to
4 ns early, must fail the comparison at those pins
(``make views-compare-bad``).
