First synthesis and the choice of CONTEXTS
==========================================

We synthesized both levels at the slow corner against their layout
constraints, with registers kept by name, the slice whole and the top with
the slice as a black box. The RTL was that of commit 6801907, with the
slice's top module and an edit of the ingress buffer that were not yet
committed, and ``CONTEXTS`` was set in a copy of the package for each
value. Every build met 160 MHz by the synthesis tool's layout estimate, with
0.005 to 0.06 ns to spare, and read -0.48 to -0.87 ns with ideal clocks and
wires by fan-out before any repair. The tool's own lines are kept with the other tool logs.

Cells are counted as synthesized, buffers and tie cells included. The
flops are not yet scan flops, and the scan swap after the floorplan keeps
their number, so scan enters only the area: there every flop is counted at
its scan twin's area (63.5 um2 for ``sg13g2_sdfrbpq_1`` against 49.0 um2).

Cause
-----

At the planned 32 contexts a slice came to 38,145 cells, half as much again
as its estimate of 26,000, while the top, at 19,466, met its own. The whole
block would hold 172,046 cells. Each context costs about 92 flops and
500 cells, and the rest of the slice about 22,000 cells, of which the two
buffers hold 3,300 flops (ingress 1,480, reassembly 1,828).

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - slice cells
     - slice flops
     - top cells
     - block cells
     - slice area (mm2)
     - slice area with scan (mm2)
   * - 8
     - 26,062
     - 5,588
     - 19,536
     - 123,784
     - 0.473
     - 0.554
   * - 16
     - 30,110
     - 6,322
     - 19,491
     - 139,931
     - 0.540
     - 0.632
   * - 24
     - 34,186
     - 7,056
     - 19,506
     - 156,250
     - 0.607
     - 0.709
   * - 32
     - 38,145
     - 7,784
     - 19,466
     - 172,046
     - 0.671
     - 0.784
   * - 40
     - 42,022
     - 8,518
     - 19,489
     - 187,577
     - 0.738
     - 0.861
   * - 48
     - 46,165
     - 9,246
     - 19,497
     - 204,157
     - 0.801
     - 0.936

The block cells are four slices and the top: at 8 contexts,
4 x 26,062 + 19,536 = 123,784.

Decision
--------

We recommend ``CONTEXTS`` = 8, the lowest value allowed. It gives
123,784 cells, 0.2% under the 124,000 of the plan, and the next value that
the package could take, 16, is 13% over. Counting logic cells alone, without
the buffers that placement removes and builds anew, 24 would come nearest
(122,585), but its slice would need 0.709 mm2 of cells with scan, so the area
decides for 8 too.

Even at 8 the slice's cells do not fit the plan's outline. With scan they
take 0.554 mm2, and the clock tree and repair add 15 to 20%, about
0.65 mm2 against the 0.39 mm2 that 62% utilization leaves in a
1,455 x 955 um slice beside its macros. The slice outline must grow to about
1.5 mm2 before the escape channels, and the floorplan is to be derived
again from these figures.

A later build, on the RTL of commit c86f861 and the same uncommitted slice
top module (after the ingress buffer took a row stage), gave 24,811 cells a
slice at 8 contexts and 29,564 at 16, with 19,476 at the top: 118,720 and
137,732 in all, which leaves the choice as it is.

The package still holds 32. The change and the outline that follows from it
are the next step, and the table above should be read again once the RTL is
frozen, since the units were still changing while these builds ran.
