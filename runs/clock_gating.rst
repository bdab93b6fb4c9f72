Clock gates inferred in synthesis
=================================

At ``CONTEXTS`` = 8 the slice synthesized to 24,811 cells, of which 5,032
were ``sg13g2_a22oi_1`` and 4,069 ``sg13g2_inv_1``. Most of them formed the
hold multiplexer in front of a flop with a load enable: the AOI chooses
between the flop's own output and its new value, and the inverter restores
the polarity. That is 16.3 um2 a flop, and it stays in place after the scan
swap, which adds its own multiplexer inside the scan flop. Synthesis had
``sg13g2_slgcp_1`` in its list of barred cells, so only the eight clock
gates that the RTL instantiates were used.

Fix
---

Synthesis now infers clock gates. ``sg13g2_slgcp_1`` is no longer barred,
and every register bank with a load enable gets gates of that cell in
place of its hold multiplexers. We left the size of a bank and the number of
flops behind one gate to the tool, which sized them by the gate's drive:
847 gates for 3,914 bits in the slice, four to five flops a gate, and 110
bits in sets too small to pay. The register port at the top is left out,
since its hold registers on ``reg_clk`` have an enable that is unknown in
reset and would keep their multiplexers behind a gate. The tool ties the
gate's test enable (``SCE``) to a tie-low cell, so the scan swap after the
floorplan now moves the ``SCE`` of every ``sg13g2_slgcp_1`` to ``scan_en``,
and removes a tie cell that drives nothing afterwards::

    [INFO FLW-0911] scan swap: 5492 flops replaced by scan flops
    [INFO FLW-0912] scan swap: 847 clock gates moved to scan_en

The floorplan check traces the ``SCE`` of every clock gate back through
buffers to the ``scan_en`` port, and fails on any that ends elsewhere or is
inverted on the way. Synthesis also writes its stages together with the
gating hints to ``build/LEVEL/synth/hints``, which the equivalence check
needs once gates are inferred.

Both builds read the RTL of commit 737ce7b, with the slice's top module as
it stood uncommitted in the work tree (committed unchanged since, as
20f1eff).

.. list-table::
   :header-rows: 1

   * - slice
     - before
     - after
   * - cells
     - 24,811
     - 18,510
   * - logic cells
     - 19,465
     - 16,170
   * - buffers and inverters
     - 5,344
     - 2,338
   * - ``sg13g2_a22oi_1``
     - 5,032
     - 2,663
   * - ``sg13g2_inv_1``
     - 4,069
     - 1,430
   * - flops
     - 5,492
     - 5,492
   * - clock gates
     - 8
     - 855
   * - cell area (mm2)
     - 0.456
     - 0.421
   * - cell area with scan flops (mm2)
     - 0.536
     - 0.500

The top's netlist came out the same, byte for byte: 19,529 cells, 3,990
flops, 70 clock gates (all from the RTL), 0.343 mm2 or 0.401 mm2 with scan
flops. Its counters are already behind the RTL's gates, the shifter's
registers load every cycle, and the synthesis log gives the rest as late or
untimed::

    [SEQ-011] module evb_top: 0 clock gates for 0 bits, of which 0 keep a
    multiplexer; no gate for 0 bits in small sets and 144 with a late or
    untimed enable

By ideal clocks and wires by fan-out, before any repair, the slice read
-0.84 ns of worst slack (TNS -14.2 ns) against -0.37 ns (-6.1 ns) before,
and the synthesis tool's layout estimate met the clock with 0.04 ns to
spare against 0.10 ns. Placement is the better judge.

Placed timing
-------------

We placed both levels in the outline of the ``CONTEXTS`` = 8 record
(1,569.60 x 1,039.50 um slices, 8.09 mm2 die), on 8 threads, as in
Placement of both levels at ``CONTEXTS`` = 8. Slack is at the slow corner
with ideal clocks in the functional mode. A gate's enable is checked at the
gate's clock pin against the rising edge.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ns)
     - TNS (ns)
     - worst clock gate enable (ns)
     - overflow (tracks)
     - placed cells
   * - slice, before
     - 0.00 (worst +0.10)
     - 0.00
     - not reported
     - 588
     - 29,661, 0.576 mm2
   * - slice, after
     - 0.00 (worst +0.03)
     - 0.00
     - +1.19 (855 gates, none negative)
     - 438
     - 24,059, 0.548 mm2
   * - top, before
     - -0.24
     - -1.55
     - not reported
     - 8,893
     - 24,333, 0.442 mm2
   * - top, after
     - -0.18
     - -0.33
     - +0.69 (70 gates, none negative)
     - 6,143
     - 23,999, 0.433 mm2

The slice's worst path is still the reassembly even SRAM's read into its
register, and the top's the record SRAM's read. The slice's worst gate
enable comes from ``tx_ready`` (4.0 ns of input delay) to the gate of the
egress output register, and the top's from the register port's
``access_addr`` to a counter gate of ``u_monitor``. The overflow and the
top's timing changed with the placement as much as with the slice.

We proved the slice's netlist equal to its RTL with the equivalence
checker, the gates taken as enables and the hints of the same run, in
about 20 seconds::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
    clock_gates: as_enables ...; boxes, compared at their pins alone: 6

Not checked
-----------

The clock tree is not built yet. Each gate then sits one level above its
flops, so its enable loses the clock's arrival difference between the gate
and the flops, and the tree builder has to balance 855 gated branches
against the free ones. Hold, the shift and BIST modes, and the bench on the
netlist were not run. The equivalence proof is of the synthesized slice
alone, before the scan swap moved the test enables. The top was not proved.
