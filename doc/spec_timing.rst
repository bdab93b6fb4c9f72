Timing
------

Both levels are timed for setup at the slow corner (1.08 V, 125 C) and for
hold at the fast corner as well. Every clock has a setup uncertainty of
0.2 ns and a hold uncertainty of 0.05 ns, and cells and nets get derates of
5% early and late. The constraints are written per level and per mode, and
each mode's file takes its clocks, port budgets and test pins from files
shared by all modes of that level.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``reg_clk`` (top only)
     - inputs held by case analysis
   * - ``func``
     - 6.25 ns
     - 25 ns
     - ``scan_en`` = ``test_mode`` = ``bist_mode`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` = 1
   * - ``bist``
     - 6.25 ns
     - 25 ns
     - ``bist_mode`` = 1, ``scan_en`` = ``test_mode`` = 0

In ``shift``, ``scan_en`` is left free as an input with the test pins'
share of the period, so that its own tree is timed at both corners. A
capture cycle starts when ``scan_en`` falls, and every scan flop's ``SE``
pin and every clock gate's ``TE`` pin must see the fall within one 40 ns
period, which the setup check from ``scan_en`` states. The shift and
capture paths are then both timed at 40 ns.

The slice has no ``bist_mode`` pin. Its ``bist`` mode holds ``scan_en`` and
``test_mode`` low like ``func``, and ``bist_en`` is timed as an ordinary
input, since the top drives it from a register.

Synthesis and layout use a fourth set of constraints: the functional clocks
with ``scan_en``, ``test_mode`` and ``bist_mode`` left free. The tools then
time and repair the scan, reset-bypass and BIST paths at 160 MHz too, and
the sign-off modes hold each input at its value. At the top, the paths that
start at ``scan_en`` and ``test_mode`` are false in the layout constraints.
At 160 MHz from a pin at the north end to every slice and every
register-clock flop they had missed by up to 1.16 ns and drawn hundreds of
repair buffers. Their real timing is checked in the sign-off modes:
``scan_en`` in ``shift`` as above, and ``test_mode`` nowhere, since it is
held constant in every mode. ``bist_mode`` stays timed, since scan shift leaves it free;
made false as well, it missed hold in shift by 6 ps at sign-off. The paths behind them, through the scan multiplexers and
the reset bypass, stay timed. The slice's layout constraints keep them, since
its test pins reach no further than its own edge.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 5.1 ns from the ``core_clk`` pin at the south-west
corner to any flop or macro clock pin, and 0.7 ns of skew, both measured
flat. The top's tree reaches the four slice clock pins and its own
registers, and the hub's registers are balanced to the slice pins plus the
slice's own latency, because the shifter paths run between hub and slice
registers. The ECO that levels the slices with the hub reads the slice's
mean latency from the routed slice itself.

We first shared the skew as 0.4 ns for the top and 0.3 ns inside the slice,
in proportion to each level's planned insertion delay. The routed slices
never met 0.3 ns: the tree is built on wires that run straight across the
SRAM strips, and on the routes, which go round the strips through the
corridors, it spreads by about 0.5 ns before the repairs on the global
routes bring it back (runs: Clock tree of the slice). What is left lies in
the registers that take the SRAMs' read data beside the strips
(``read_even``, ``dout_odd`` and ``dout_even`` of both stores), which come
latest, and in registers behind clock gates, which come earliest. The SRAM
clock pins, which the ECO moves one stage up, stay inside the flops'
spread. The top's own share is far smaller than planned, so the budget now
follows the layout: 0.55 ns inside the slice, SRAM clock pins included, and
0.15 ns for the top, which covers the slice pins against each other and the
hub's registers against the slices' range.

.. list-table:: Flat insertion delay and skew of ``core_clk`` on the layout of release 1.1 (ns)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - budget
   * - insertion delay, latest flop or macro clock pin
     - 4.218
     - 2.759
     - 1.934
     - 5.1 (flat limit)
   * - from the ``core_clk`` pin to the slice clock pins
     - 2.418 to 2.447
     - 1.571 to 1.609
     - 1.107 to 1.146
     - 2.9
   * - inside the slice, latest
     - 1.772
     - 1.149
     - 0.789
     - 2.2
   * - skew, flat
     - 0.585
     - 0.398
     - 0.295
     - 0.7 (flat limit)
   * - spread inside the slice, flops and SRAM clock pins
     - 0.534
     - 0.350
     - 0.246
     - 0.55
   * - spread inside the slice, flops only
     - 0.494
     - 0.335
     - 0.243
     -
   * - the top's share, flat skew less the slice's spread
     - 0.051
     - 0.048
     - 0.049
     - 0.15

Every figure is measured on each corner's own extraction, as sign-off
extracts (capacitance times 1.12 at the slow corner and 0.88 at the fast
one, vias at the technology LEF's resistance). On release 1.0 the same
layout read 0.603 ns of skew and 3.43 ns of insertion delay at the slow
corner on the nominal extraction with a tenth of the via resistance, and
0.634 ns and 3.85 ns measured as above.

Release 1.3 builds the slice's tree again by region (specification,
Physical, Slice clock tree by region), so that no clock net runs round a
strip, and aims the slice's spread back at the 0.30 ns that the plan first
gave it. The top is release 1.2's, so the slice's mean register latency
must stay within 0.05 ns of the 1.441 ns that the top's buffers at the
slice clock pins were tuned to, at each corner over the same sinks and
extraction (the sg13g2 registers, with a sharp edge at the pin, as
``flow/slice_latency.tcl`` reads them). Note that the layout's constraints
drive the clock pin through a cell, and read the same tree 0.11 to 0.17 ns
later, more than that tolerance, so the balance is referred to the trunk's
first outputs and not to the layout's own reading. The paths that cross
from one region's subtree to another are a class of their own, with the
same margins as every other path.

.. list-table:: Slice clock, each corner's own extraction (ns)
   :header-rows: 1

   * - figure
     - release 1.1, slow / typical / fast
     - release 1.3, slow / typical / fast
     - target
   * - spread, flops and SRAM clock pins
     - 0.531 / 0.348 / 0.244
     - 0.309 / 0.211 / 0.154
     - 0.30 at the slow corner
   * - spread, flops only
     - 0.494 / 0.334 / 0.243
     - 0.253 / 0.168 / 0.124
     -
   * - mean register latency
     - 1.441 / 0.918 / 0.618
     - 1.478 / 0.947 / 0.651
     - release 1.1's, within 0.05
   * - insertion delay, latest pin
     - 1.729 / 1.123 / 0.773
     - 1.593 / 1.031 / 0.716
     - 2.2
   * - slowest edge on the tree
     - 0.362 / 0.300 / 0.253
     - 0.132 / 0.108 / 0.095
     - 0.15 at the slow corner
   * - SRAM leads over their capture registers
     - 0.172 to 0.277 (slow)
     - 0.148 to 0.224 (slow)
     - about 0.10
   * - SRAM read paths, setup slack, slow
     - +0.209
     - +0.125
     - 0.10
   * - across regions, setup slow / hold fast
     - one region
     - +0.230 / +0.152
     - 0.10 / 0.05

The figures are ``make slice-clock`` on each routed slice (release 1.3:
commit 2cb6b8d, DEF sha256 b183d149). The spread misses its
0.30 ns by 9 ps and stays open (runs: Slice clock tree by region). The
slice's budget inside the flat 0.7 ns therefore stays at the 0.55 ns
derived above, and the release 1.3 slice sits 0.24 ns inside it.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

Each budget is an input or output delay against the clock arrival of one
reference register, applied to both directions of its edge. The constraints
pick the register nearest the mean clock arrival of the level's own
registers at every corner. At the top, sign-off reads the slices by their
timing views, so only the hub's registers count: on the layout of release
1.1 that is ``u_monitor.g_slice[2].g_counter[1].count[23]`` at the slow
corner, 3.672 ns after the ``core_clk`` pin midway between its early and
late arrival. An input is
launched from the reference's late arrival, and an output is required
before its early one. Flat timing, which sees the
slices' registers as well, and the comparison of the hand-off views count
from the same register as the top's sign-off in each mode and corner. On
release 1.0 the flat run had picked its own register among all 25,887
(3.310 ns on the nominal extraction, against sign-off's 3.504 ns), which
read every input 0.19 ns better than sign-off. Every input is
driven by ``sg13g2_buf_4`` and every output loads 10 fF. The minimum delay is
0 ns on every port, so the hold checks at the ports stay.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - ``func``, ``bist``
     - ``shift``
   * - west
     - ``rxP_*``
     - ``core_clk``
     - 2.5 ns
     - 8 ns
   * - east
     - ``txP_*``
     - ``core_clk``
     - 2.8 ns
     - 8 ns
   * - south
     - ``trg_*``
     - ``core_clk``
     - 3.4 ns
     - 8 ns
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 12.5 ns
     - 12.5 ns
   * - north ends
     - ``scan_*``, ``test_mode``, ``bist_*``
     - ``core_clk``, and ``reg_clk`` for chain 19
     - 20% (1.25 ns)
     - 20% (8 ns)

In scan shift every port gets at least 20% of the 40 ns period. The register
port keeps its 12.5 ns there, which is the tighter figure.

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's budgets are derived from the top's. Of the 6.25 ns period,
6.05 ns are left after the setup uncertainty, and each path that crosses
the slice edge shares them between the slice and the top. Every data port of
the slice goes straight to or from a register inside it.

Most slice ports are one hop of about 1 mm to or from a register in the hub
(the shifter, slot, credit, context, trigger-record, counter, configuration
and BIST ports). We give the top 3.5 ns of each hop: a
millimetre of repeated wire, the top register's clock-to-output or setup
time, and up to 0.7 ns of skew between the levels. The slice keeps 2.55 ns
between its register and its pin, which holds a clock-to-output and the
buffering to the edge. For example, ``shf_out_word`` must be at the slice
pin 2.55 ns after the slice's mean clock arrival, so the slice is
constrained with an output delay of 3.5 ns.

The synchronized reset ``core_rst_n`` is the exception. Inside the slice it
fans out to all 5,504 flops, and its buffer chain to the far corner of the
slice, beside the ingress SRAMs, takes 2.3 ns at the slow corner, more than
a data port's 2.55 ns leaves after the recovery time and the clock spread.
At 3.5 ns the routed slice missed recovery by 0.079 ns there. In the top the
same hop starts at the synchronizer's second stage in the hub and reaches
each slice pin through its bypass multiplexer and about 1 mm of wire with no
other load on the path, so the top keeps 3.0 ns for it and the slice the
rest. The top's sign-off times the whole path through the slice's timing
view, and flat timing across both levels checks it again.

The ``rx`` and ``tx`` ports reach the die edge through the top with no
register on the way, so their slice budget is the top's edge budget plus the
wire across the hub. The east slices' ``rx`` pins and the west slices' ``tx``
pins are about 1.5 mm from their edge, and we allow 1.2 ns for that wire.

The test pins come from the north ends of the die through up to 4 mm of
wire, and get 30% of the period: the top's 20% and 10% for the route.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``, ``bist``
     - ``shift``
     - slice keeps
   * - ``rx_data``, ``rx_flags``, ``rx_valid``, ``rx_ready``
     - 3.7 ns (2.5 + 1.2)
     - 12 ns
     - 2.35 ns
   * - ``tx_data``, ``tx_flags``, ``tx_valid``, ``tx_ready``
     - 4.0 ns (2.8 + 1.2)
     - 12 ns
     - 2.05 ns
   * - all other data ports
     - 3.5 ns
     - 12 ns
     - 2.55 ns
   * - ``core_rst_n``
     - 3.0 ns
     - 12 ns
     - 3.05 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 30% (1.875 ns)
     - 30% (12 ns)
     -

In scan shift every slice port gets 30% of the period, for the same reason
as the test pins.

Repair margins
~~~~~~~~~~~~~~

Each routed level is repaired by an ECO on its own extraction, and the
margins that it aims at must cover the difference between its timing and
sign-off's. ``make correlate`` measures that difference on every routed
layout: the layout's timing in the router, on the parasitics of each
source, against sign-off's slack at the 200 worst setup endpoints (slow
corner, ``func`` and ``bist``) and the 200 worst hold endpoints (fast
corner, ``func``, ``bist`` and ``shift``) of each level. On the layout of
release 1.1 the worst optimistic differences are these (runs: Timing
correlation with sign-off).

.. list-table::
   :header-rows: 1

   * - difference, flow minus sign-off
     - slice
     - top
   * - setup, the ECO's extraction
     - +0.007
     - +0.014
   * - hold, the ECO's extraction at each corner's capacitance
     - +0.009
     - +0.005
   * - hold, as the ECO session reads it (one extraction on the slow
       corner's capacitance for both corners)
     - +0.078
     - +0.053
   * - from one build to the next at a fixed thread count
     - 0
     - 0

Builds repeat exactly at a fixed thread count: CI's build from a clean
clone and the release build give the same routed DEF files byte for byte,
so run-to-run noise adds nothing while the thread count is pinned (8 for
the router in CI and in ``make signoff``).

Sign-off must show at least 0.10 ns of setup slack and 0.05 ns of hold slack
at each level, in every mode and at both corners. The ECO aims at that plus
the worst difference above as it reads it, rounded up: 0.15 ns of setup at
both levels, 0.15 ns of hold in the slice (0.05 ns and +0.078 ns, on the
SRAM data inputs) and 0.10 ns at the top, which the correlation of the
first rebuild gave (0.05 ns and +0.029 ns). On the final layout the top's
figure is 0.103 ns (0.05 ns and +0.053 ns, at the slices' link inputs),
3 ps more than its ECO aims at, and sign-off shows +0.083 ns of hold there,
above the 0.05 ns that it must show. For setup the ECO aims higher where
area allows: 0.30 ns in the slice, whose SRAM read paths stop the repair
before that, and 0.45 ns at the top, whose hub has room. ``make correlate`` fails where the ECO's
extraction or the hand-off SPEF reads an endpoint more than 0.10 ns better
than sign-off.

Release 1.2's ECO of the top repairs its own logic to 0.15 ns of setup and
0.103 ns of hold, and then hold alone at every endpoint of the top under
0.103 ns, so the margin that the correlation derives is met there. On the
ECO's layout ``make correlate`` gives the same worst differences as on
release 1.1 (+0.014 ns of setup, +0.053 ns of hold as the ECO session reads
it, +0.005 ns at each corner's capacitance), so the derived margin stays
0.103 ns. Sign-off shows +0.260 ns of setup and +0.101 ns of hold on that
layout, in every mode.

Release 1.3 leaves these margins unmet at three checks, which pass sign-off
(runs: Slice clock tree by region). In the slice, the recovery of
``core_rst_n`` at ``u_ingress.u_store.read_even[1]`` has +0.095 ns, its
reset path a 2.6 ns buffer chain round the strips that the repairs built.
At the top, on the new slice's views, the trigger record's path to the BIST
controller has +0.095 ns of setup, since the slice's ``trs_record`` inputs
read up to 49 fF more wire, and ``tx3_ready`` into slice 3 has +0.046 ns of
hold, since the new tree clocks its register later.

.. list-table:: Worst slack at sign-off on the layout of release 1.1 (ns)
   :header-rows: 1

   * - level
     - mode
     - setup, slow
     - hold, fast
     - setup margin
     - hold margin
   * - slice
     - ``func``
     - +0.214
     - +0.143
     - 0.10
     - 0.05
   * - slice
     - ``bist``
     - +0.214
     - +0.143
     - 0.10
     - 0.05
   * - slice
     - ``shift``
     - +24.001
     - +0.143
     - 0.10
     - 0.05
   * - top
     - ``func``
     - +0.261
     - +0.083
     - 0.10
     - 0.05
   * - top
     - ``bist``
     - +0.261
     - +0.083
     - 0.10
     - 0.05
   * - top
     - ``shift``
     - +19.521
     - +0.083
     - 0.10
     - 0.05

At the slow corner hold is +0.404 ns in the slice and +0.224 ns at the top,
and at the fast corner setup is +1.415 ns and +1.699 ns. The slice's worst
setup path is a read of the reassembly store's odd SRAM, the top's a read of the
trigger record's SRAM (``record[19]``). The trigger inputs, which had left
the top 6 ps on release 1.0, now have +0.292 ns (``trg_bcid[5]``): each
input has a buffer beside its pin and a repeater where the central channel
meets the hub, on Metal4 and Metal5, so that no wire leaves the channel or
the hub. The ECO also delays each monitor counter's gated clock by one
buffer before it repairs: the counters' 32-bit ripple increments and the
reset's recovery into them had missed by up to 0.055 ns behind branches
0.1 to 0.25 ns ahead of the event registers that feed them.

Hand-off views
~~~~~~~~~~~~~~

The timing view of each level is written from the routed layout on each
corner's extraction, a corner a session, from constraints without the
input drivers. ``make views-compare`` holds the top's view to flat timing
(inputs within 20 ps, outputs no better) and to sign-off's slack at every
port: the view may read no more than 0.15 ns better than sign-off. Of that,
0.05 ns is the difference that flat timing keeps against sign-off at the
ports (0.044 ns, for hold at ``rx2_data[13]`` on the layout of release 1.1), and
0.10 ns is the view's own error under the constraints' 4x drivers, which
drive its lumped pin capacitance (185 fF at the clock pin) in place of the
wires behind the pins: with those drivers the view reads the inputs up to
0.092 ns better than flat timing, and without them within 6 ps. A port that
sign-off's report
names on no path of its own, because another port's path is worse at every
register that it reaches, is held by the worst figure of its edge.

Timing exceptions
~~~~~~~~~~~~~~~~~

There are no clock groups and no false paths for setup. The exceptions
below are all that the constraints hold besides the modes' case analysis.

.. list-table::
   :header-rows: 1

   * - exception
     - level
     - reason
   * - maximum delay of one ``core_clk`` period, clock latency ignored, from
       ``reg_clk`` to ``core_clk`` and back; no hold check between the two
     - top
     - The clocks are asynchronous. The register port holds its address,
       write data and read data from the request until the acknowledge, and
       takes them only after the request or acknowledge has passed a
       synchronizer, so each path must settle within one core cycle and no
       more is asked of it.
   * - maximum delay of one ``core_clk`` period from ``core_rst_n``, and of
       one ``reg_clk`` period from ``reg_rst_n``, clock latency ignored; no
       hold check from either pin
     - top
     - Both resets are asserted asynchronously. Their release passes a
       two-stage synchronizer (or, with ``test_mode`` high, comes straight
       from the tester), so only the delay of the reset net is bounded.
