Release run
===========

``make signoff THREADS=14 PNR_THREADS=8`` on a clean checkout of commit
a8d4080, beside a clean-clone CI run of the same commit, took 3,085 s
(51 minutes) and ended ``make signoff passed``. It rebuilt both levels from
synthesis results to GDS, ran the whole sign-off of each with the recorded
figures compared, and then the project's scripts::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS evb: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff passed

.. list-table:: Figures of the release run
   :header-rows: 1

   * - step
     - result
   * - slice sign-off
     - setup +0.173 ns, hold +0.067 ns, as recorded
   * - top sign-off
     - setup +0.006 ns, hold +0.120 ns, die 6,794,800 um2, as recorded
   * - flat timing, every mode
     - setup +0.209 ns, hold +0.131 ns at the fast corner
   * - flat clock, slow corner
     - skew 0.603 ns
   * - flat drop at 1.25 times virus power
     - 19.67 mV VDD in the alternating order (judged), sustained 17.63 mV
   * - scan shift
     - all 4 slice chains and all 20 top chains
   * - four-state reset
     - 3,008 checks, no unknown control output, on the RTL and with the
       routed slice
   * - equivalence
     - both levels' routed netlists equal to the RTL
   * - memory BIST
     - every placed fault caught but the listed one; ``bist_done`` at
       5,142 edges
   * - hand-off views
     - both levels written, the model within tolerance of flat timing

Every figure equals that of the local clean build of commit 0e78c4e, and
the CI run (28 minutes, CI passed) routed both levels to DEF files that
are the same, byte for byte, as that build's.

Release 1.1 candidate
---------------------

The layouts of release 1.1 were built in the working build folder at a
pinned thread count (8 for the router) and signed off there:

- slice: ``SIGNOFF PASS slice: 30 passed`` (setup +0.214 ns, hold
  +0.143 ns, recorded figures compared);
- top: ``SIGNOFF PASS evb: 30 passed`` (setup +0.261 ns, hold +0.083 ns,
  power 440.6 mW, drop 0.68% VDD and 0.43% VSS, die area goal met; its
  figures written to the record by this run).

CI on a clean clone of commit 134dd22, which holds the same flow, passed in
2,121 s (35 minutes) on 8 threads, with the new steps ``ecc``, ``ecc-bad``,
``views-compare-routed``, ``views-signoff-bad-routed``, ``correlate-routed``
and ``correlate-routed-bad``.

``make signoff`` on a clean checkout of the candidate commit was not run:
the top's first full sign-off on these layouts ran its DRC over the slices'
SRAM cells, since the slice had been rebuilt byte-identical in its DEF but
with a new GDS timestamp after its own sign-off, so the slice no longer
counted as signed off beneath the top (its LVS stopped on the same cause).
That run was stopped after 1 hour 50 minutes, the slice was signed off
again and the top once more, which left no time for the clean-checkout run
within the session. Release 1.1 is therefore not yet declared; release 1.0
(commit a8d4080) stays the released state.
