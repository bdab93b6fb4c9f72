Scan shift through every chain
==============================

We shift a pattern through every scan chain of the routed slice and of the
placed top in gate-level simulation, and check that it comes out at
``scan_out`` after exactly as many clocks as the chain has flops. The slice
runs from its routed netlist (``build/slice/final``, clock tree, hold
buffers and SRAMs in place). The top runs from a netlist written from its
placed database, with the routed slice netlist in each of the four slice
places, so chains 0 to 15 run through the real slices and 16 to 19 through
the top's own flops. Both use the kit's cell and SRAM models.

The testbench (``tests/scan/scan_tb.sv``) holds ``scan_en`` and
``test_mode`` at 1, runs ``core_clk`` and ``reg_clk`` from one 25 MHz clock,
and pulses the reset for two cycles before shifting. Every chain gets 0011
repeated with the marker 1011_1000 inserted, 8 cycles later on each chain
than on the one before, so a length that is off by a multiple of 4 or two
crossed chains cannot pass. After the chain has filled, every ``scan_out``
bit must equal the bit shifted in exactly one chain length earlier. A wrong
bit, an X or Z, or a chain with no length fails the run with a non-zero exit.

The lengths come from the netlist itself. ``tests/scan/scan_chains.py``
walks back from each ``scan_out`` bit through the scan flops' ``SCD`` pins,
buffers, delay cells and inverters until it reaches the matching
``scan_in``, and through a slice instance by the slice's own chain. A chain
that ends anywhere else is reported broken and fails the target before the
simulation starts. The traced lengths agree with the stitch log::

  [INFO FLW-0922] scan chain 0 on core_clk: 1376 flops, ends at u_parser.link_data\[46\]$_DFF_PN0_
  [INFO FLW-0922] scan chain 18 on core_clk: 1291 flops, ends at u_bist_ctrl.mode_delay\[0\]$_DFF_P_
  [INFO FLW-0922] scan chain 19 on reg_clk: 119 flops, ends at u_reg_port.hold_wdata\[25\]$_DFFE_PP0P_

Results
-------

.. list-table::
   :header-rows: 1

   * - target
     - chains
     - flops a chain
     - bits checked a chain
     - result
     - run time
   * - ``scan-shift-slice``
     - 0 to 3
     - 1,376
     - 176
     - passed, exit 0
     - 3 s
   * - ``scan-shift-evb``
     - 0 to 15 (slices)
     - 1,376
     - 304
     - passed, exit 0
     - 25 s
   * - 
     - 16, 17, 18 (top, ``core_clk``)
     - 1,290, 1,290, 1,291
     - 390, 390, 389
     - passed
     - 
   * - 
     - 19 (top, ``reg_clk``)
     - 119
     - 1,561
     - passed
     - 
   * - ``scan-shift-bad``
     - 0 to 3, chain 2 broken
     - 1,376 (intact netlist)
     - 176
     - failed on chain 2 alone, as expected
     - 4 s

Times include compiling the netlists, on 2 threads of a machine shared with
other jobs. The top with its four slices is about 136,000 cells.

The slice has 5,504 scan flops, so its chains hold 1,376 each. The table
under Scan in the Physical design chapter of the specification still gives
1,373, from an earlier netlist.

The kit's flop models have zero delay, and we expected bits to be lost
behind the clock tree, as in other simulators where a flop's output changes
before a later branch of the tree has clocked the next flop. The simulator
shifted the routed slice correctly with the models as the kit ships them,
so no delay was added on ``Q``.

Broken chain
------------

``scan-shift-bad`` ties the ``SCD`` of the first scan flop in the slice
netlist low (``tests/cases/scan_bad/scan_in_low.sed``) and runs the bench
against the lengths of the intact netlist. The trace finds the cut, and the
simulation fails on that chain only::

  chain  2:     7 flops broken, net 1'b0 has no driver
  chain 2 cycle 1378: scan_out 0, want 1
  chain  2: 1376 flops,  176 bits checked, 88 wrong, 0 unknown
  ERROR: tests/scan/scan_tb.sv:133: scan shift failed on 1 of 4 chains

The target passes only if exactly one chain is traced as broken and the
simulation fails with wrong bits on that same chain.

Layout of commit 1973fef
------------------------

``make scan-shift`` on the routed netlists of both levels of commit
1973fef, the top's from ``build/evb/final`` with the routed slice's inside:
the slice's 4 chains passed in 2 s and the top's 20 in 5 s (chains 0 to 15
of 1,376 flops in the slices, 16 to 18 of 1,290, 1,290 and 1,291 flops in
the top's core domain, chain 19 of 119 flops on ``reg_clk``), and the tied
scan input failed chain 2 as expected.

What is not checked
-------------------

- Capture. ``scan_en`` never falls, so the functional paths into the flops
  and any test patterns are not exercised.
- Timing. The models run with zero delay and no SDF, so shift at 25 MHz is
  shown for function only. Shift timing belongs to sign-off's shift mode.
- The top's own clock tree and hold buffers, which do not exist yet because
  the top is only placed. Its chains should be run again once the top is
  routed.
- Skew between ``core_clk`` and ``reg_clk``, which come from one clock here.
- The order of the flops along each chain. Only the length and the ends are
  checked against the netlist.
- The targets are not part of CI.
