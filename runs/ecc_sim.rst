ECC errors placed in simulation
===============================

Both stores of every slice keep each word with an (80,72) SEC-DED code, and
the only way into them from the pins is ``INJECT``, which flips data bits 0
and 1. The sign-off bench therefore never saw the decoders correct any other
bit, and mutant 2 of the slice's draw (data bit 6 not corrected by the
reassembly buffer's even decoder) survived it. We wrote ``tb/ecc_tb.sv``,
which flips bits in the kit's SRAM models between the write and the read of
a word, and ran it with ``make ecc`` and ``make ecc-bad`` on the working tree
of commit 95e0efd, whose RTL is that of the release. The same round added the
accepts at a close to the ``errors`` case, for mutant 93 of the top's draw.
The bench and the cases are described in the verification plan
(Europa-EVB verification, ECC errors placed in the SRAMs).

Runs
----

Each run places 1,280 single errors, all 80 bits of both halves of both
stores in all four slices, and six double errors, in five events with
81-word fragments, and takes 1,650 words on the ``tx`` ports. The simulator
ran one thread a run, compilation included in the times.

.. list-table::
   :header-rows: 1

   * - design
     - inputs
     - result
     - time (s)
   * - RTL
     - ``rtl/`` at commit 95e0efd
     - passed
     - 0.6
   * - routed netlists
     - ``build/slice/final`` and ``build/evb/final`` as they stood during the
       run, from a rebuild after commit 95e0efd (md5 65bfabd1 for
       ``evb_slice.v``, 04c999c5 for ``evb_top.v``)
     - passed
     - 2.4
   * - routed netlists of the release
     - the final layouts of the clean build of commit 0e78c4e, as
       ``make bist`` had copied them (md5 7d0c3dee and de7a4c3e)
     - passed
     - 2.4
   * - mutant 2
     - the RTL with ``tests/cases/ecc/mutant_2.sed``
     - failed as required
     - 0.5

The commands were::

    make ecc ECC_SIM_CORES=8-10
    make ecc-netlist ECC_SIM_CORES=8-10 \
        ECC_SLICE_NETLIST=build/ecc/release_inputs/evb_slice.v \
        ECC_TOP_NETLIST=build/ecc/release_inputs/evb_top.v
    make ecc-bad ECC_SIM_CORES=8-10

``make ecc ecc-bad`` took 3.9 s in all, copying the netlists included.

``make ecc-bad`` requires the mutant to fail at a word whose data bit 6 was
flipped in an even word of a reassembly store. It failed at one such word at
each destination, and each of those events then carried a wrong CRC in its
trailer:

.. code-block:: text

   BENCH FAIL tx0 word 173: got 03f86f2d1f7565aa33, expected 03f86f2d1f7565aa73, data bit 6 in the even word of slice 0's reassembly store (4268.750 ns)
   BENCH FAIL tx0 word 329: got 05000001499bbdf78b, expected 0500000149144adbbd (5243.750 ns)
   BENCH FAIL tx1 word 255: got 039b4fc46d8fc32c2c, expected 039b4fc46d8fc32c6c, data bit 6 in the even word of slice 1's reassembly store (12256.250 ns)
   BENCH FAIL tx2 word 9: got 03bedc6958dd0241d7, expected 03bedc6958dd024197, data bit 6 in the even word of slice 2's reassembly store (18118.750 ns)
   BENCH FAIL tx3 word 91: got 03bea250314fba08fb, expected 03bea250314fba08bb, data bit 6 in the even word of slice 3's reassembly store (26031.250 ns)

The RTL leaves the double errors uncorrected as well, so only the single
errors show the mutant.

Before the bench went in, we checked by hand that it is not blind to the
counters. With the ingress buffer's odd-word count of ``ECC_CORRECTED``
removed, it failed on the first event (slice 0 read 200 where 240 were
placed). With the decoders' uncorrectable flag tied low, it failed at all
six double errors, each word missing flag bit 6. Neither change is kept.

Accepts at a close
------------------

Mutant 93 of the top's control draw (slice 2 counting an accept in the cycle
of a close as an open alone) survived because ``errors`` placed that meeting
at destination 0 only. The case now steps accepts across the close of the
head at every destination.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``errors`` on the RTL, Verilator
     - passed, 603 us
     - passed, 760 us
   * - ``errors`` on mutant 93, sign-off's mutated top
     - passed
     - failed: ``CTX_STATUS2`` reads 1 live, expected 0
   * - sign-off mutant check of the top, control draw
     - 17 of 20
     - 18 of 20 (all modules 26 of 30, as before)

The failing line, from sign-off's mutated top with ``+signoff_mutant=93``:

.. code-block:: text

   BENCH FAIL register case errors step 6580: live contexts of CTX_STATUS2 (012): read 00080001, expected 00000000 in bits 0000003f (test errors, 547790.642 ns, cycle 87647)

The sign-off figure is from
``signoff run signoff/evb.toml -j 4 --only mutants --out build/mut_signoff_evb``,
which took 7 min 24 s on four cores and lists 93 as caught by
``test=errors``. The survivors are as before, less 93: 1, 12, 22 and 25 of
the whole draw and 99 and 104 of the control draw.

The slice's own check,
``signoff run signoff/slice.toml -j 4 --only mutants --out build/mut_signoff_slice``
(3 min 16 s), stays at 27 of 30 and 17 of 20. Its survivors are 2, 11 and 12
of the whole draw and 93, 98 and 102 of the control draw. ``ecc_tb`` catches
2, and the verification plan gives the reasons why no run at the pins can see
the others.

Not run or not checked
----------------------

- Timing. All runs are zero-delay.
- Errors in the trigger record, which has no code, and three or more errors
  in one word.
