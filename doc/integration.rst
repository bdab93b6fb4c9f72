Integration notes
=================

Europa-EVB is delivered as one hard block, ``evb_top``, in IHP SG13G2 at
160 MHz. Its four port slices and the hub are inside it and need no work
from the chip. This page gives what the chip needs to place the block,
supply it, clock it and time it against its views. The figures are those
of the final layout, the clean build of commit 0e78c4e (the slice placed
four times in the top), and each names the run that measured it. Pins and
registers are described in Europa-EVB interface, and the budgets are
derived in the specification (Timing).

Both levels pass the project's sign-off on these layouts (``signoff run
signoff/slice.toml --record`` and ``signoff run signoff/evb.toml --record``
on the clean build of commit 0e78c4e). The slice passed with setup
+0.173 ns and hold +0.067 ns over every mode and corner. The top
passed all 30 of its checks with the slice signed off beneath it, with a
worst setup slack of +0.006 ns and a worst hold slack of +0.120 ns over
every mode and corner, and DRC and LVS are clean. Sign-off's DRC did not
check metal density at either level, so density over the block is left to
the chip's own DRC. Flat timing of both levels together, on each level's
nominal extraction, leaves +0.209 ns of setup at the slow corner and
+0.131 ns of hold at the fast one in every mode (``make flat-timing`` on
the final stages of commit 0e78c4e).

Outline and pins
----------------

The block is a rectangle of 2,971.20 x 2,286.90 um (6.795 mm2), long side
east-west, as its abstract ``evb_top.lef`` from ``make views`` gives it. It
uses every layer up to TopMetal1, and its abstract blocks Metal1 to
TopMetal1 over the whole outline. TopMetal2 belongs to the chip.

Signal pins lie on the edges at the positions below. The positions are pin
centres along the edge, read from the same abstract and from the routed DEF
of the top, commit 0e78c4e. The link and serializer pins sit on Metal3 at a
0.84 um pitch, level with the hub in the middle of the west and east edges.
All other pins sit on Metal4 at a 0.96 um pitch.

.. list-table:: Signal pins, layout of commit 0e78c4e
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
corner it draws 439.26 mW with the words in pairs and 382.85 mW with
alternating words, which is 366.1 mA and 319.0 mA at 1.2 V. The sustained
run draws 399.42 mW (``make power-runs`` on the final netlists of commit
0e78c4e). The drop budget applies at 1.25 times virus power, and ``make
flat-ir`` on the same layouts solves both orders at that load. The table
gives each tap's current from that run. The solve is linear, so at virus
power itself each tap carries its figure divided by 1.25, which the last
column gives for the pairs order, the heavier of the two.

.. list-table:: Supply taps on TopMetal1 and their current, layouts of commit 0e78c4e
   :header-rows: 1

   * - net
     - taps (x, y in um)
     - 1.25 x virus, pairs (mA a tap)
     - 1.25 x virus, alternating (mA a tap)
     - virus power, pairs (mA a tap)
   * - VDD
     - (489.20, 5.25) and (489.20, 2,281.65)
     - 77
     - 67
     - 62
   * - VDD
     - (1,479.60, 5.25) and (1,479.60, 2,281.65)
     - 75
     - 67
     - 60
   * - VDD
     - (2,470.00, 5.25) and (2,470.00, 2,281.65)
     - 77
     - 65
     - 62
   * - VSS
     - (501.20, 15.75) and (501.20, 2,271.15)
     - 78
     - 67
     - 62
   * - VSS
     - (1,491.60, 15.75) and (1,491.60, 2,271.15)
     - 75
     - 67
     - 60
   * - VSS
     - (2,482.00, 15.75) and (2,482.00, 2,271.15)
     - 76
     - 65
     - 61

Inside the block the static drop may reach 2% of the supply (24 mV) from
the taps, for the VDD drop and the VSS rise alike, at 1.25 times virus
power. The run judges the order with the higher drop, which is the
alternating one although it draws less current. It reads 19.67 mV on VDD
and 18.40 mV on VSS, and the pairs order 19.54 mV and 18.20 mV. The
sustained run at 1.25 times its own power (416.1 mA) reads 17.63 mV and
16.22 mV. The chip's own drop up to the taps comes on top of this and is
the chip's to budget.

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
``sg13g2_buf_4`` (``make clock-latency`` on the final stages of commit
0e78c4e). ``core_clk`` has 25,937 sinks, 25,887 flops and 50 SRAM clock
pins, and ``reg_clk`` has 119 flops. Both levels are read on their own
extraction at nominal capacitance at every corner.

.. list-table:: Insertion delay and skew, layouts of commit 0e78c4e (ns)
   :header-rows: 1

   * - clock
     - corner
     - late min / mean / max
     - early min / mean / max
     - skew, late (early)
   * - ``core_clk``
     - slow
     - 2.822 / 3.189 / 3.425
     - 2.554 / 2.885 / 3.099
     - 0.603 (0.545)
   * - ``core_clk``
     - typical
     - 1.838 / 2.062 / 2.224
     - 1.663 / 1.866 / 2.012
     - 0.386 (0.349)
   * - ``core_clk``
     - fast
     - 1.284 / 1.425 / 1.558
     - 1.162 / 1.290 / 1.410
     - 0.274 (0.248)
   * - ``reg_clk``
     - slow
     - 0.809 / 0.813 / 0.818
     - 0.732 / 0.736 / 0.740
     - 0.008 (0.008)
   * - ``reg_clk``
     - typical
     - 0.529 / 0.531 / 0.534
     - 0.478 / 0.480 / 0.483
     - 0.005 (0.004)
   * - ``reg_clk``
     - fast
     - 0.372 / 0.373 / 0.374
     - 0.336 / 0.338 / 0.339
     - 0.002 (0.002)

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
clocked with them meets hold on its own.

The table gives the worst slack of each group in the functional mode, setup
at the slow corner and hold at the fast one, the worse corner for each. The
first figure is the top's sign-off run above, which times the slices by
their timing views on its own parasitics. The second is flat timing of both
levels on the ``make views`` netlists and corner parasitics (``make
views-compare``, runs with the budgets' drivers, on the views of commit
0e78c4e).

.. list-table:: Port budgets and their worst slack, layouts of commit 0e78c4e (ns)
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
     - +0.612 / +0.636
     - +0.175 / +0.161
   * - west
     - ``rxP_ready`` out
     - ``core_clk``
     - 2.5
     - 8
     - +1.281 / +1.061
     - +0.493 / +0.395
   * - east
     - ``txP_data``, ``txP_flags``, ``txP_valid`` out
     - ``core_clk``
     - 2.8
     - 8
     - +0.806 / +0.612
     - +0.438 / +0.344
   * - east
     - ``txP_ready`` in
     - ``core_clk``
     - 2.8
     - 8
     - +0.835 / +0.936
     - +0.178 / +0.165
   * - south
     - ``trg_valid``, ``trg_event``, ``trg_bcid``, ``trg_type`` in
     - ``core_clk``
     - 3.4
     - 8
     - +0.006 / +0.543
     - +0.175 / +0.169
   * - south
     - ``trg_busy`` out
     - ``core_clk``
     - 3.4
     - 8
     - +1.029 / +0.847
     - +0.454 / +0.356
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in
     - ``reg_clk``
     - 12.5
     - 12.5
     - +8.216 / +8.202
     - +0.295 / +0.268
   * - north
     - ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 12.5
     - 12.5
     - +9.474 / +9.470
     - +0.312 / +0.270
   * - north ends
     - ``scan_*``, ``test_mode``, ``bist_*``
     - ``core_clk``, ``reg_clk`` for chain 19
     - 20% of the period
     - 20% of the period
     - see below
     - see below

The two runs differ by at most 0.22 ns, except at the trigger inputs.
Sign-off reads ``trg_bcid[8]`` at +0.006 ns, where the flat run reads
+0.638 ns. In sign-off's report the last stage of that path, a 1x buffer
driving the wire to the trigger record, takes 1.53 ns at the slow corner,
and the budget counts from a hub register clocked 3.504 ns after the pin,
against 3.310 ns in the flat run. The views carry the flat reading, so a
chip timed on them must not count on any margin at the trigger inputs.

The test pins are not part of these runs. In the ``shift`` mode,
``scan_en`` is timed as an input with the test pins' budget and meets setup
by 21.019 ns at the slow corner, at the ``SCE`` pins of slice 3's clock
gates, in flat timing on each level's nominal extraction (``make
flat-timing`` on the final stages of commit 0e78c4e). The top's sign-off
gives +20.327 ns from ``scan_en`` to slice 3's ``scan_en`` pin. None of the
test pins' paths is among the ten worst boundary paths for hold in flat
timing, and their own slack was not listed.

The constraints count each budget from a reference register, which they
pick at the mean clock arrival of the registers. In the flat runs above
that register and its arrival are as below.

.. list-table:: Reference register of the budgets in flat timing, views of commit 0e78c4e (ns)
   :header-rows: 1

   * - clock
     - corner
     - register
     - late
     - early
   * - ``core_clk``
     - slow
     - ``u_slice2/u_parser.fifo_entry[147]``
     - 3.310
     - 2.995
   * - ``core_clk``
     - fast
     - ``u_slice0/u_ingress.kept_word[12]``
     - 1.371
     - 1.240
   * - ``reg_clk``
     - slow
     - ``u_reg_port.hold_wdata[5]``
     - 0.837
     - 0.758
   * - ``reg_clk``
     - fast
     - ``u_reg_port.reg_rdata[21]``
     - 0.361
     - 0.326

With the block's Liberty view there is no register to refer to, so the
budgets are given from the clock pin. Add the late arrival to an input's
maximum delay and the early arrival to its minimum delay, and subtract the
early arrival from an output's maximum delay and the late one from its
minimum delay. For example, ``rx0_data`` at the slow corner gets
2.5 + 3.310 = 5.810 ns of maximum input delay against ``core_clk`` at the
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
found on the routed netlists of commit 0e78c4e, where it passed on all 20
chains, and ``make check-floorplan-evb check-floorplan-slice`` traces the
same lengths through the placed netlists of that build.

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
on the routed netlists of commit 0e78c4e. The ports take nothing during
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
top of commit 0e78c4e.

.. list-table:: Hand-off views of ``evb_top``
   :header-rows: 1

   * - file
     - contents
     - how it is made
   * - ``evb_top.gds``
     - layout with the slices, SRAMs and cells merged
     - copied from the final stage, and checked that each of the 55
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
       the slow corner and 0.88 at the fast one, the factors of sign-off's
       corners
   * - ``evb_top_func.sdc``, ``evb_top_shift.sdc``, ``evb_top_bist.sdc``
     - constraints of each mode
     - the sign-off constraints with the files that they source inlined,
       and each budget's reference register named as the constraints pick
       it at the slow corner (``u_monitor.g_slice[1].g_counter[7].count[13]``
       for ``core_clk``, ``u_reg_port.hold_wdata[5]`` for ``reg_clk``).
       Each copy is timed against its source, and all 1,539 figures agree

The timing view against flat timing
-----------------------------------

At the slow and fast corners, in the functional mode, ``make views-compare``
times the ports of ``evb_top`` once with the corner's view as a single
instance and once flat, with both netlists and their parasitics. The view's
budgets are given from the clock pin plus the flat run's reference arrival,
as in Port budgets above. Every data port is compared for setup and hold at
both corners. The tables give the worst port of each group in flat timing,
for setup at the slow corner and for hold at the fast one, and the largest
difference over the group for either check at either corner, the view's
slack minus flat slack.

The judged runs leave out the input drivers, as the views are written, and a
view fails when it is more than 20 ps more optimistic than flat timing at
any port. At no input does the view read more than 3 ps more optimistic
than flat timing. At every output it reads 19 to 199 ps pessimistic, the
most at ``rx2_ready`` for setup at the slow corner, because the view takes
no credit for the clock path that the launching register shares with the
reference register.

.. list-table:: View against flat timing, no input drivers, views of commit 0e78c4e (ns)
   :header-rows: 1

   * - edge
     - ports
     - setup, slow, flat / view
     - hold, fast, flat / view
     - largest view minus flat
   * - west
     - ``rxP_*`` in
     - +0.907 / +0.910
     - +0.154 / +0.152
     - +0.003
   * - west
     - ``rxP_ready``
     - +1.061 / +0.971
     - +0.395 / +0.358
     - -0.037
   * - east
     - ``txP_*`` out
     - +0.612 / +0.523
     - +0.344 / +0.297
     - -0.036
   * - east
     - ``txP_ready``
     - +1.072 / +1.075
     - +0.157 / +0.155
     - +0.003
   * - south
     - ``trg_*`` in
     - +0.775 / +0.775
     - +0.117 / +0.117
     - 0.000
   * - south
     - ``trg_busy``
     - +0.847 / +0.764
     - +0.356 / +0.317
     - -0.039
   * - north
     - ``reg_*`` in
     - +8.277 / +8.277
     - +0.254 / +0.254
     - +0.001
   * - north
     - ``reg_ack``, ``reg_rdata``
     - +9.470 / +9.425
     - +0.270 / +0.250
     - -0.019

With ``sg13g2_buf_4`` on every input, as the budgets assume, the view holds
each pin's wire as one lumped capacitance that the driver sees without the
wire's resistance in front of it, which moves the view by tens of
picoseconds at long input nets and at ``core_clk``. These runs are reported
and not judged. They read the view up to 50 ps optimistic for setup at
``rx1_data[5]``, 48 ps at ``tx2_ready`` and 46 ps at ``trg_bcid[8]``, and
24 ps for hold at ``rx3_data[29]``, all at the slow corner. A chip timed on
the view should keep 50 ps of margin at its inputs, or time the block flat,
and at the trigger inputs it should count on no margin (Port budgets).

.. list-table:: View against flat timing, ``sg13g2_buf_4`` on every input, views of commit 0e78c4e (ns)
   :header-rows: 1

   * - edge
     - ports
     - setup, slow, flat / view
     - hold, fast, flat / view
     - largest view minus flat
   * - west
     - ``rxP_*`` in
     - +0.636 / +0.670
     - +0.161 / +0.129
     - +0.050
   * - west
     - ``rxP_ready``
     - +1.061 / +0.888
     - +0.395 / +0.377
     - -0.018
   * - east
     - ``txP_*`` out
     - +0.612 / +0.444
     - +0.344 / +0.316
     - -0.018
   * - east
     - ``txP_ready``
     - +0.936 / +0.983
     - +0.165 / +0.133
     - +0.048
   * - south
     - ``trg_*`` in
     - +0.543 / +0.577
     - +0.169 / +0.147
     - +0.046
   * - south
     - ``trg_busy``
     - +0.847 / +0.680
     - +0.356 / +0.336
     - -0.020
   * - north
     - ``reg_*`` in
     - +8.202 / +8.202
     - +0.268 / +0.267
     - +0.001
   * - north
     - ``reg_ack``, ``reg_rdata``
     - +9.470 / +9.417
     - +0.270 / +0.248
     - -0.021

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
may the view read more than 50 ps better than sign-off, for setup or hold
(``VIEWS_SIGNOFF_TOLERANCE``). A missing sign-off report, a slack line that
cannot be read and a port that has no sign-off figure fail the run as well.

The table gives the worst slack of each edge, setup at the slow corner and
hold at the fast one, and the largest difference of view minus sign-off at
any of the three corners. The view and flat figures come from the runs
with the budgets' drivers, as in the second table above. The figures are
those of ``make views-compare`` on the layout of the current build and will
be replaced once the layout is rebuilt. The target writes this table into
``build/views/compare/signoff.rst``, titled with the run that
``VIEWS_SIGNOFF_RUN`` names. The tables against flat timing above were
made at the slow and fast corners only. The runs against flat timing now
take the typical corner as well, under the same 20 ps tolerance.

.. Generated by scripts/compare_signoff.py rst from the signoff_ports.tsv of make views-compare

.. list-table:: View, flat timing and sign-off, worst slack of each edge, the layout of the current build (ns)
   :header-rows: 1

   * - edge
     - ports
     - setup, slow, view / flat / sign-off
     - hold, fast, view / flat / sign-off
     - largest view minus sign-off, setup / hold
   * - west
     - ``rxP_*`` in
     - +0.670 / +0.636 / +0.612
     - +0.129 / +0.161 / +0.175
     - +0.368 / +0.006
   * - west
     - ``rxP_ready``
     - +0.888 / +1.061 / +1.281
     - +0.377 / +0.395 / +0.493
     - -0.112 / -0.070
   * - east
     - ``txP_*`` out
     - +0.437 / +0.612 / +0.806
     - +0.316 / +0.344 / +0.438
     - -0.025 / -0.069
   * - east
     - ``txP_ready``
     - +0.983 / +0.936 / +0.835
     - +0.133 / +0.165 / +0.178
     - +0.168 / -0.033
   * - south
     - ``trg_*`` in
     - +0.577 / +0.543 / +0.006
     - +0.147 / +0.169 / +0.175
     - +0.678 / +0.034
   * - south
     - ``trg_busy``
     - +0.680 / +0.847 / +1.029
     - +0.336 / +0.356 / +0.454
     - -0.149 / -0.118
   * - north
     - ``reg_*`` in
     - +8.202 / +8.202 / +8.216
     - +0.267 / +0.268 / +0.295
     - +0.019 / -0.014
   * - north
     - ``reg_ack``, ``reg_rdata``
     - +9.417 / +9.470 / +9.474
     - +0.248 / +0.270 / +0.312
     - +0.102 / -0.036

On this layout the view reads better than sign-off for setup, beyond the
tolerance, at 291 ports, and by up to 368 ps outside the trigger inputs.
These are every timed west input (the 64 data bits, ``flags[0]`` and
``valid`` of each port), the four ``txP_ready`` pins, 21 trigger pins and,
at the typical and fast corners only, ``reg_rdata[13]`` and
``reg_rdata[25]``. The largest gap is at ``trg_bcid[8]``, where the view
reads +0.684 ns and sign-off +0.006 ns at the slow corner. No port is
beyond the tolerance for hold. The views' parasitics were extracted with a
via resistance of a tenth of the kit's value, which we expect to account
for much of this, and the layout is being rebuilt with the kit's value.

Sign-off's report gives only the worst path at each endpoint. At the
register port the worst path into the registers that capture address and
write data starts at ``reg_req``, so the report has no path from 45 of the 46
north inputs for setup, and from 38 to 42 of them for hold. These ports
fail the comparison on every layout until sign-off's figures name them.
