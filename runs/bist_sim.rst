Memory BIST in simulation, with injected faults
===============================================

We run memory BIST through all 25 macros of ``evb_top`` in simulation, once
on the RTL and once on the routed netlists of the final layouts (the clean
build of commit 0e78c4e, the routed top with the routed slice in all four
slice places), and place
faults in the macro models to show that the BIST finds them. Both designs use
the kit's SRAM models in their functional view and the kit's cell models,
with ``core_clk`` at 6.25 ns. Timing is off, so the netlist runs show
function with zero delay, not timing at 160 MHz.

The testbench ``tb/bist_tb.sv`` follows the procedure of the specification
(Europa-EVB event builder: specification, Memory BIST). It holds
``bist_mode`` high through a core reset of 20 cycles, releases
``core_rst_n`` and ``reg_rst_n`` between clock edges, drops ``bist_mode``
8 cycles later and waits. At every falling edge it checks that
``bist_done`` is known and that ``bist_fail`` stays low until ``bist_done``
rises. Both must be unchanged 32 cycles later, and the bench reads ``STATUS``
and ``BIST_RESULT`` over the register port. A clean run must end with
``bist_fail`` low, and a fault must set ``bist_fail`` and exactly the
fault's own bit of ``BIST_RESULT``.

When bist_done rises
--------------------

The specification fixes the start (4 cycles after the reset is released)
and the 5,120 accesses of the two March C- passes, but not the pipeline
behind the last access, so we take the rest from the RTL. Counting the
rising edges of ``core_clk`` after the release of ``core_rst_n``:

.. list-table::
   :header-rows: 1

   * - stage
     - edges
   * - reset synchronizer
     - 2
   * - controller start count
     - 3
   * - March C- accesses, 10 a row, 256 rows, two backgrounds
     - 5,120
   * - drain
     - 16
   * - ``bist_done`` register
     - 1
   * - total
     - 5,142

The bench requires ``bist_done`` low after edge 5,141 and high after edge
5,142. Every run of the RTL and of the netlists met it, except the run of
mutant 1, where it rose after edge 5,126.

Faults
------

A fault acts on the model's memory array at each falling edge of
``core_clk``, between the macro's accesses. A stuck bit is written back to
its value. For an alias, the two rows are kept equal after a write to
either, so both addresses read and write one row. For a shadow write, a
write to one row is copied into the other, which keeps its own address as
well. A collar is held off by forcing its registered memory enable
(``u_collar.macro_bist_men``) low from time 0, which stops both the
accesses of that slice's six macros and the collar's compares. The cases
are listed in ``tests/cases/bist/cases.txt``, one run each, selected by
plusargs.

The command is ``make bist``, which reads the final stage of both levels
(``build/slice/final``, ``build/evb/final``). The bench was first written
and run on the layout of commit 1973fef with the same results, and then run
on the final layouts. The netlists are copied into
``build/bist/netlist/inputs`` first (md5 7d0c3dee4298553a62943681485bd2b4
for ``evb_slice.v`` and de7a4c3ead38b457fc0db634b4d7d32f for
``evb_top.v``). The earlier builds of commits 99ad893 and b0e6967 gave the
same results.

Results
-------

Every fault was run on the RTL and on the netlists, with the same result
on both. ``BIST_RESULT`` numbers the bits from 0 as slice 0's six macros in
``bist_fail`` order, then slices 1 to 3, then the trigger record at bit 24,
and bit 31 is done.

.. list-table::
   :header-rows: 1

   * - macro
     - fault
     - ``BIST_RESULT``
     - RTL
     - netlists
   * - none
     - clean run
     - 0x80000000
     - passed
     - passed
   * - slice 0 ingress odd (256x64)
     - row 0 bit 0 stuck at 1, row 1 bit 63 at 0, row 255 bit 36 at 1
     - 0x80000002
     - 3 caught
     - 3 caught
   * - slice 0 ingress check (256x32)
     - row 0 bit 31 at 0, row 1 bit 0 at 1, row 255 bit 17 at 0
     - 0x80000004
     - 3 caught
     - 3 caught
   * - slice 1 ingress even (256x64)
     - row 0 bit 3 at 1, row 1 bit 62 at 0, row 255 bit 63 at 1
     - 0x80000040
     - 3 caught
     - 3 caught
   * - slice 1 reassembly check (256x32)
     - row 0 bit 16 at 0, row 1 bit 31 at 1, row 255 bit 0 at 0
     - 0x80000800
     - 3 caught
     - 3 caught
   * - slice 2 reassembly even (256x64)
     - row 0 bit 40 at 0, row 1 bit 1 at 1, row 255 bit 0 at 0
     - 0x80008000
     - 3 caught
     - 3 caught
   * - slice 2 ingress check (256x32)
     - row 0 bit 8 at 1, row 1 bit 23 at 0, row 255 bit 31 at 1
     - 0x80004000
     - 3 caught
     - 3 caught
   * - slice 3 reassembly odd (256x64)
     - row 0 bit 63 at 1, row 1 bit 32 at 0, row 255 bit 7 at 1
     - 0x80400000
     - 3 caught
     - 3 caught
   * - slice 3 reassembly check (256x32)
     - row 0 bit 1 at 0, row 1 bit 14 at 1, row 255 bit 30 at 0
     - 0x80800000
     - 3 caught
     - 3 caught
   * - trigger record (256x48)
     - row 0 bit 47 at 1, row 1 bit 0 at 0, row 255 bit 24 at 1
     - 0x81000000
     - 3 caught
     - 3 caught
   * - slice 2 reassembly odd
     - rows 5 and 200 aliased
     - 0x80010000
     - caught
     - caught
   * - slice 0 ingress check
     - rows 254 and 255 aliased
     - 0x80000004
     - caught
     - caught
   * - trigger record
     - rows 0 and 128 aliased
     - 0x81000000
     - caught
     - caught
   * - slice 3 ingress even
     - writes to row 128 also land in row 0
     - 0x80040000
     - caught
     - caught
   * - slice 1 reassembly even
     - writes to row 129 also land in row 1
     - 0x80000200
     - caught
     - caught
   * - slice 1 ingress even, collar held off
     - row 0 bit 3 at 1
     - 0x80000000
     - missed (listed)
     - missed (listed)

``make bist`` took 58 s on three cores on the final layouts, each run on one
thread with three at a time, while sign-off runs shared the machine. An RTL
run took 0.4 to 1.2 s and a netlist run 2 to 5 s, compilation included, in
about 420 MB. By target, ``bist-rtl`` took 1 s, ``bist-netlist`` 3 s,
``bist-faults`` 52 s for its 68 runs and ``bist-misses`` 1 s for its 3
runs.

The surviving BIST mutants
--------------------------

Both survivors of the sign-off draw that sit in the BIST were applied to a
copy of the RTL in ``build/bist`` (``tests/cases/bist/mutant_1.sed`` and
``mutant_104.sed``) and run against a fault that the RTL catches.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fault it misses
     - result
   * - 1
     - address bit 1 inverted in the row 0 test of the descending elements,
       which then stop at row 2
     - slice 3 ingress even, writes to row 128 also land in row 0
     - missed, and ``bist_done`` rose after edge 5,126
   * - 104
     - slice 1's collar memory enable inverted (a parameter set for
       ``u_slice1`` alone)
     - slice 1 ingress even, row 0 bit 3 stuck at 1
     - missed, while a stuck bit in slice 0 ingress odd is still caught

Mutant 1 still reads rows 0 and 1 with both values in the ascending
elements, so stuck bits there are caught. What it loses is the descending
read of rows 0 and 1, after the higher rows have been written. A write
that also lands in row 0 or 1 then goes unseen, as long as the two rows
have the same parity, since otherwise the checkerboard background differs
between them. By hand, shadows from rows 2 and 128 into row 0 and from
row 255 into row 1 were missed, and from row 129 into row 0 caught. On good
memories the bench now catches mutant 1 all the same, because
``bist_done`` rises 16 edges early.

Mutant 104 stops every access and every compare in slice 1's collar, so
no fault in slice 1's macros can reach ``bist_fail``.

Misses
------

A fault behind a collar that is held off cannot be caught. The controller
only combines the collars' sticky fail bits and has no way to see that a
collar made no compares, so the run ends exactly as a clean one. This is
the same blind spot that lets mutant 104 survive, and it needs a change in
the RTL (each collar reporting that it compared) to close. The case stays
in ``bist-faults`` with the verdict it should have (caught), fails there on
both designs, and passes the target only as a listed miss, since
``signoff/pending`` names it (``bist.rtl.s1_collar_held_off`` and
``bist.netlist.s1_collar_held_off``). A listed run that starts to pass
fails the target, so that its row is taken out.

What is not checked
-------------------

- Timing. The runs are zero-delay, so the macros' setup and hold at
  160 MHz rest on static timing.
- Coupling faults other than the shadow write, and more than one fault at
  a time.
- Reads of the macros outside BIST. The functional ports are idle here.
- CI and ``make signoff`` run ``make bist`` on every build.
