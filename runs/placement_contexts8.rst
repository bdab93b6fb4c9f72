Placement of both levels at CONTEXTS = 8
========================================

With ``CONTEXTS`` = 8 the slice synthesized to 24,908 cells (5,492 flops),
0.457 mm2, or 0.537 mm2 once every flop is a scan flop. The outline at 62%
is a slice of 1,569.60 x 1,039.50 um and a die of 3,199.68 x 2,528.82 um.
Both levels ran floorplan, scan swap, power grid, placement without the
pins, scan stitching, timing-driven placement, setup repair, legalization
and a second repair, on 8 threads. The slice took 77 s from netlist to its
global route and its three timing views, the top 100 s. Slack is at the slow
corner with ideal clocks, 5% derates and 0.2 ns of uncertainty, in the
functional mode; the top reads the slice through its placed timing view.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ns)
     - TNS (ns)
     - worst path
     - global route overflow
     - cells and macros in the core
   * - slice
     - 0.00 (worst slack +0.10)
     - 0.00
     - reassembly even SRAM to its read register
     - 588 tracks, 0.5% of the area, peak 107%
     - 65%
   * - top
     - -0.24
     - -1.55
     - record SRAM to its read register
     - 8,893 tracks, 1.7% of the area, peak 128%
     - 90% (slices counted as macros)

The SRAM reads bind at both levels: the 256x64 gives ``A_DOUT`` 5.46 ns after
the clock and the 256x48 5.54 ns, and the scan flop needs 0.35 to 0.41 ns of
setup. In the top the read register stands 0.3 ns of wire from the record
SRAM's pins::

    u_trigger_record.u_record.u_macro/A_DOUT[40]   5.540
    rebuffer9817/X (sg13g2_buf_2)                  0.297  5.837
    u_trigger_record.record[40]/D                         5.881
    library setup time                            -0.413  slack -0.244

Every port hop of the slice has 0.5 ns or more to spare against its budget,
and every one of the top's has 0.5 ns or more too. The shifter hops, from a
slice's ``shf_out_word`` to the hub and from the hub to ``shf_in_word``, have
the following slack in the top, against the slice's timing view.

.. list-table::
   :header-rows: 1

   * - slice
     - ``shf_out_word`` to hub (ns)
     - hub to ``shf_in_word`` (ns)
   * - ``u_slice0`` (south-west)
     - 2.43
     - 2.64
   * - ``u_slice1`` (north-west)
     - 2.42
     - 2.48
   * - ``u_slice2`` (south-east)
     - 4.21
     - 4.66
   * - ``u_slice3`` (north-east)
     - 4.20
     - 4.65

The die is 8.09 mm2 against the specification's 7 mm2, and the floorplan
check fails on it. At 7 mm2 and 1.3:1 the slices would be about 1,478 x
935 um, which today's cells fill to 73%.

Not checked here: the clock tree, hold, routing, and flat timing across the
levels; the record read path needs its register placed against the SRAM or
the SRAM clock advanced once the tree is built.
