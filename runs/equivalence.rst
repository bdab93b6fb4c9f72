Equivalence of the last netlists
================================

The last netlist of each level is now proved equal to its RTL in CI: the
routed slice from ``final-slice`` (scan chains stitched, 855 clock gates,
6 SRAMs) and the placed top, with its four slices as black boxes compared at
their pins. The placed top keeps no netlist, so one is written from its
database before the check. The settings are described under Equivalence in
the Tools document.

Both levels run in functional mode. ``scan_en`` is held at 0 and
``scan_out`` is taken off both the reference and the netlist, because the
RTL ties the chain ends low and only layout stitches them. Registers are
matched freely, so the check shows that every power-up of the netlist acts
as one of the RTL, and an inferred clock gate may stand for the enable of
its flops.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - before
     - after
     - outputs compared
     - macro pins compared
     - registers (RTL, netlist)
     - run time
   * - slice
     - routed (``build/slice/final``)
     - not checked
     - equivalent, exit 0
     - 223
     - 1,436 (6 SRAMs)
     - 5,520, 6,359
     - 8 s
   * - top
     - placed (``build/evb/place``)
     - not checked
     - equivalent, exit 0
     - 332
     - 1,414 (4 slices, 1 SRAM)
     - 4,060, 4,060
     - 4 s
   * - slice, one AND turned into an OR
     - routed, changed copy
     - 
     - not equivalent, exit 1
     - 
     - 
     - 
     - 33 s

The faulty case changes instance ``_13413_``, which drives the write enable
of the odd reassembly SRAM. The tool found it at once and named the gate::

  Found difference for PO: u_reassembly.u_store.u_odd.u_macro.A_WEN (index 0)
  diagnosis: suspect: _13413_ (sg13g2_or2_1) net _01234_, should be the golden's u_reassembly.u_store.u_odd.write_enable
  Verdict: NOT-EQUIVALENT (exit 1)

Times are with 4 threads on a machine shared with other jobs. In CI the
slice check also waits for the slice to be routed from the new placement,
which took about 7 minutes here, since ``final-slice`` is not a CI step of
its own.

Layout of commit 1973fef
------------------------

``make equiv`` on the final stage of both levels of commit 1973fef, the
top now from its routed netlist (``build/evb/final/evb_top.v``): the slice
equivalent with exit 0 in 8 s, the top equivalent with exit 0 in 3 s (its
four slices and the record SRAM as boxes compared at their pins), and the
faulty slice not equivalent with exit 1, as it must be. Both proofs hold
``scan_en`` at 0. CI runs ``equiv-slice``, ``equiv-evb`` and ``equiv-bad``
on the netlists that its own layout run leaves.

What is not checked
-------------------

- Scan. The chains, and at the top the slices' chain ends on
  ``scan_out[15:0]``, are not compared, since the reference can drop whole
  ports only.
- Glitches and clock crossings at the top, which has two clocks
  (``core_clk``, ``reg_clk``) and so runs without the control rule.
- The inside of the slice at the top. It is compared at its pins only, and
  the slice's own check covers it.
- The top's routed netlist, which does not exist yet. The top's synthesis
  folder had no gating hints, and its proof needed none.
