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
flat. We share them between the levels as below. The top's tree reaches the
four slice clock pins and its own registers, and the hub's registers are
balanced to the slice pins plus the slice's own latency, because the
shifter paths run between hub and slice registers. A hub register therefore
sees about the same latency as a slice register: 2.82 to 3.43 ns at the
slow corner, 0.603 ns apart, on the clean build of commit 0e78c4e, against
4.0 ns planned. The ECO that levels the slices with the hub reads the
slice's mean latency from the routed slice itself (1.382 ns at the slow
corner there), since a fixed figure left the slices 0.34 ns late once the
slice changed. On that layout the slice's own flops spread by 0.414 ns, over
the 0.3 ns below; the flat skew still meets 0.7 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - slice
     - flat limit
   * - insertion delay, planned
     - 1.8 ns to each slice clock pin
     - 2.2 ns from its clock pin
     - 
   * - insertion delay, budget
     - 2.3 ns to each slice clock pin
     - 2.8 ns from its clock pin
     - 5.1 ns
   * - skew, budget
     - 0.4 ns between slice pins and hub registers, with the slice latency added
     - 0.3 ns inside the slice
     - 0.7 ns

The budgets keep the plan's 1.1 ns of margin on the insertion delay in
proportion to each level's planned share. The SRAM clocks may be advanced
inside the slice's 0.3 ns, since their read path binds.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

Each budget is an input or output delay against the mean clock arrival at
the port registers, applied to both directions of its edge. Every input is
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
