Four-state reset simulation
===========================

The top is simulated from power-up in four states, so that every register
and SRAM word of ``evb_top`` starts at X, and we check that no control
output is unknown at any point. The control outputs are ``rxP_ready``,
``txP_valid``, ``trg_busy``, ``reg_ack``, ``bist_done``, ``bist_fail`` and
``scan_out``. The testbench is ``tests/reset/evb_reset_tb.sv``, and
``make reset-xcheck`` runs it on the RTL and on the RTL top with the routed
slice in place of the slice's RTL. The settings are described under Reset
simulation in the Tools document.

The bench starts the way the chip does. Both clocks run from time 0
(``reg_clk`` offset by 1.7 ns so that its edges never meet those of
``core_clk``), both resets are low from time 0, and every input that the
block ignores in reset is X: link words and valids, ``txP_ready``, the
trigger inputs and the register request. ``test_mode``, ``scan_en`` and
``bist_mode`` are 0. Each reset is held for its minimum in both domains and
released between clock edges:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - released at
   * - ``core_rst_n``
     - 16 ``core_clk`` and 4 ``reg_clk`` cycles
     - 101.0 ns
   * - ``reg_rst_n``
     - 4 ``reg_clk`` and 8 ``core_clk`` cycles
     - 102.7 ns

After the release the valids and the register request are 0,
``txP_ready`` is 1, and the idle data takes new random values in every
cycle. One read of ``ID`` lets ``reg_ack`` rise and fall, and the run ends
400 core cycles after the release (2.6 us).

The checks, each at the falling edge of the output's clock:

- Every control output is neither X nor Z, in every cycle from the first.
- While ``core_rst_n`` is low, ``rxP_ready`` and ``txP_valid`` are low,
  ``trg_busy`` is high and ``reg_ack`` is low.
- While ``reg_rst_n`` is low, ``reg_ack`` is low and ``reg_rdata`` is zero.
- 4 cycles after the release of ``core_rst_n`` every ``rxP_ready`` is high
  and ``trg_busy`` is low.
- The ``ID`` read returns 0x45564231.

Results
-------

Both designs pass with seeds 1 to 5. The netlist run uses the kit's cell
models without timing, and the three SRAM types run in their functional
view in both.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - result
     - checks
     - run time
   * - ``reset-xcheck-rtl``
     - RTL top
     - passed, exit 0
     - 3,008
     - under 1 s
   * - ``reset-xcheck-netlist``
     - RTL top, four routed slices (``build/slice/final``)
     - passed, exit 0
     - 3,008
     - 1 s
   * - ``reset-xcheck-bad``
     - RTL top, reset of ``reg_ack`` removed
     - failed as expected, exit 1
     - 35 errors
     - under 1 s

Both runs of ``make reset-xcheck`` take 1.6 s together on 2 threads.

The faulty case removes the ``reg_ack <= 1'b0`` line from the reset branch
of the register port (``tests/cases/reset_bad``). ``reg_ack`` is then X
throughout both resets and until the first read sets it::

  ERROR: tests/reset/evb_reset_tb.sv:172: 6.250 ns: reg_ack is x in core reset
  ERROR: tests/reset/evb_reset_tb.sv:172: 26.700 ns: reg_ack is x
  ERROR: tests/reset/evb_reset_tb.sv:172: 26.700 ns: reg_ack is x in register reset
  ERROR: tests/reset/evb_reset_tb.sv:255: reset check failed: 35 of 3008 checks

Idle data left at X
-------------------

The first version of the bench kept the idle link data at X after reset as
well. The RTL passed, but the netlist run then reported
``scan_out = 0000000x000x000x000x`` from 168.75 ns on. Chain 0 of each
slice ends in ``u_parser.link_data[46]``, which is reset but loads
``rx_data`` in every cycle, so once stitched the chain end shows link data.
The control outputs of the slice stayed known. A real link always drives 0
or 1, so the bench now gives the idle data random values after reset, and
X only where the block must ignore the inputs during reset.

Layout of commit 1973fef
------------------------

``make reset-xcheck reset-xcheck-bad`` with the routed slice of commit
1973fef: 3,008 checks passed on the RTL and again with the routed slice's
netlist in the RTL top, each in 1 s, and the faulty register port, whose
``reg_ack`` reset is dropped, failed with an unknown as expected.

What is not checked
-------------------

- Starting states other than all X, such as a random two-state start
  (``--two-state=random``).
- Resets asserted during operation, either reset on its own, and releases
  in another order or phase than the one above.
- Test mode, scan shift and BIST (``bist_mode`` high in reset). The hub's
  chains, ``scan_out[19:16]``, are tied low at the RTL top, so only the
  slices' chain ends are checked for real on the netlist.
- The data outputs (``txP_data``, ``txP_flags``, ``reg_rdata`` after
  reset), and timing, since the netlist runs without delays.
- The top's own netlist, which is not routed yet.
