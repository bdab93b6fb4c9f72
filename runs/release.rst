Release run
===========

Release 1.0
-----------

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
   * - power runs, typical corner
     - virus 442.8 mW (slice 103.3 mW, hub 29.7 mW), alternating order
       383.6 mW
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

Release 1.1
-----------

``make signoff THREADS=14 PNR_THREADS=8`` on a clean checkout of commit
a11e065, with nothing else running on the machine, took 3,513 s
(59 minutes) and ended ``make signoff passed``. It rebuilt both levels from
synthesis to GDS, signed off the slice and then the top with the slice
signed off beneath it, compared each level's figures with the record in
``runs/signoff.csv``, and ran the project's scripts::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS evb: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff passed

The top's DRC took 1,456 s of its run and treated the slices as black
boxes signed off in the slice's report (``levels`` passed), as in release
1.0. The routed DEF files of both levels, the slices' and the top's timing
views, the top's abstract and its hand-off netlist are the same, byte for
byte, as those of the working build whose sign-off wrote the record.

.. list-table:: Figures of the release 1.1 run
   :header-rows: 1

   * - step
     - result
   * - slice sign-off
     - setup +0.214 ns, hold +0.143 ns, as recorded (record: 17 of 17)
   * - top sign-off
     - setup +0.261 ns, hold +0.083 ns, power 440.6 mW, drop 0.68% VDD and
       0.43% VSS, die 6,794,800 um2, as recorded (record: 18 of 18)
   * - flat timing, every mode, each corner on its own extraction
     - setup +0.209 ns at the slow corner, hold +0.085 ns at the fast one
   * - flat clock of ``core_clk``, slow, typical and fast corners
     - insertion 4.218, 2.759 and 1.934 ns; skew 0.585, 0.398 and 0.295 ns
       (late); spread inside each slice at the fast corner 0.243 ns
   * - power runs, typical corner
     - virus 442.8 mW (slice 103.3 mW, hub 29.7 mW), alternating order
       383.6 mW
   * - flat drop at 1.25 times virus power
     - 19.36 mV VDD and 17.91 mV VSS in the default payload order (judged,
       against 24 mV), 17.92 mV in the alternating one; sustained 17.73 and
       16.36 mV
   * - scan shift
     - all 4 slice chains and all 20 top chains (1,376 flops in each slice
       chain; 1,290, 1,290 and 1,291 in the hub; 119 on ``reg_clk``); the
       tied scan input fails as it must
   * - four-state reset
     - 3,008 checks, no unknown control output, on the RTL and with the
       routed slice
   * - equivalence
     - both levels' routed netlists equal to the RTL; the changed gate found
       unequal
   * - memory BIST
     - every placed fault caught but the listed one, on the RTL and on the
       routed netlists; ``bist_done`` at 5,142 edges
   * - ECC errors placed in the SRAM models
     - passed on the RTL and on the routed netlists of this run (1,280
       single and 6 double errors)
   * - hand-off views
     - both levels written (12 views each), the stand-alone constraints
       timing as the project's; the model within 0.020 ns of flat timing
       with no input driver, and at most +0.111 ns better than sign-off
       (``trg_bcid[0]``, tolerance 0.15 ns)
   * - correlation with sign-off
     - passed: most optimistic flow minus sign-off +0.009 ns (slice) and
       +0.014 ns (top) on the ECO's extraction and on the views' SPEF

Every figure equals that of the working build's runs recorded in
Timing correlation with sign-off and Flat timing of the routed levels.
Release 1.1 is commit a11e065; the later commits change documents and
records only.

Against release 1.0 (commit a8d4080) the RTL is the same. The flow's
extraction takes the technology LEF's via resistance in every session
that extracts, the ECO reads the project's constraints after its first
extraction, each trigger input has a buffer beside its pin and a repeater
where the central channel meets the hub, on Metal4 and Metal5, each
monitor counter's gated clock is delayed by one buffer, the ECO's margins
are derived from the correlation (hold 0.15 ns in the slice, 0.10 ns at the
top), the flat runs read each corner's own extraction and sign-off's
reference registers, a third list of stacks treats the hub's drop spots,
and ``make ecc``, ``make correlate`` and the views' comparison with
sign-off were added. Top setup went from +0.006 to +0.261 ns, slice setup
from +0.173 to +0.214 ns, slice hold from +0.067 to +0.143 ns; top hold
went from +0.120 to +0.083 ns, flat hold from +0.131 to +0.085 ns (the
latter now on the fast corner's own extraction, +0.068 ns on release 1.0
read the same way), and the judged flat drop from 19.67 to 19.36 mV.

Release 1.2
-----------

``make signoff THREADS=14 PNR_THREADS=8`` on a clean checkout of commit
ad01bec took 3,692 s (62 minutes) and ended ``make signoff passed``; for
most of its first 45 minutes a CI run from a clean clone of the same commit
shared the machine. It rebuilt release 1.1's layouts of both levels from
synthesis to GDS, signed off the slice as released, with its equivalence
and scan shift, made the ECO of the top (``make eco-evb``), signed off the
ECO's top with its own configuration and compared its figures with the
record in ``runs/signoff.csv``, and ran the project's scripts on the ECO's
layout in the patched copy (``make eco-scripts``)::

    SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS evb_eco: 32 passed; not applicable: rebuilt, faults
    make eco-scripts passed
    make signoff passed

The top's DRC took 1,511 s. Release 1.1's routed DEF files of both levels,
the ECO's patch, its routed DEF, abstract, timing views and hand-off set
are the same, byte for byte, as those of the working build whose sign-off
wrote the record (runs: Release 1.2 ECO).

.. list-table:: Figures of the release 1.2 run
   :header-rows: 1

   * - step
     - result
   * - slice sign-off, as released
     - setup +0.214 ns, hold +0.143 ns, as recorded (record: 17 of 17)
   * - the ECO's top, sign-off
     - setup +0.260 ns, hold +0.101 ns, power 440.7 mW, drop 0.68% VDD and
       0.43% VSS, as recorded (record: 18 of 18); frozen table met with
       152 cells added, 14 removed, none moved or resized, 767 nets
       rerouted; mutants 27 of 30 and 19 of 20
   * - flat timing, every mode, each corner on its own extraction
     - setup +0.209 ns at the slow corner, hold +0.108 ns at the fast one
   * - flat clock of ``core_clk``, slow, typical and fast corners
     - insertion 4.220, 2.759 and 1.935 ns; skew 0.583, 0.396 and 0.294 ns
       (late)
   * - power runs, typical corner
     - virus 442.9 mW (slice 103.3 mW, hub 29.8 mW), sustained 401.9 mW
   * - flat drop at 1.25 times virus power
     - 19.36 mV VDD and 17.91 mV VSS in the default payload order (judged,
       against 24 mV), 17.96 mV in the alternating one; sustained 17.73 and
       16.36 mV
   * - scan shift
     - all 4 slice chains and all 20 top chains (1,292, 1,290 and 1,291 in
       the hub)
   * - four-state reset
     - 3,008 checks, no unknown control output, on the patched RTL and with
       the routed slice
   * - equivalence
     - the slice's routed netlist equal to its RTL, the ECO's routed top
       equal to the patched RTL
   * - memory BIST
     - every placed fault caught with its own macro's bit, the fault behind
       the held-off collar included (0x80000fc0), on the patched RTL and on
       the routed netlists; ``bist_done`` at 5,159 edges; mutant 104 caught,
       mutant 1 missed as its row expects
   * - ECC errors placed in the SRAM models
     - passed on the patched RTL and on the routed netlists (1,280 single
       and 6 double errors)
   * - hand-off views
     - both levels written, the stand-alone constraints timing as the
       project's; at most +0.106 ns better than sign-off (``trg_bcid[0]``,
       tolerance 0.15 ns)
   * - correlation with sign-off
     - passed: most optimistic flow minus sign-off +0.009 ns (slice) and
       +0.014 ns (top)

Release 1.2 is commit ad01bec; the later commits change documents and
records only. Against release 1.1 it changes the function of the top alone,
by the patches in ``eco/`` and the ECO of the top on release 1.1's routed
layout; the slice, the outline and every pin are release 1.1's.

Release 1.4
-----------

``make signoff THREADS=7 PNR_THREADS=8`` on a clean checkout of commit
879ce26 took 4,014 s (67 minutes) and ended ``make signoff passed``; for
its first 24 minutes a CI run from a clean clone of the same commit shared
the machine. It rebuilt release 1.1's layouts of both levels and release
1.2's top, added the spares to both (``make spares``), ran the spare check
and its faulty cases, signed off both levels with their own configurations
and compared their figures with the record in ``runs/signoff.csv``, and ran
the project's scripts on the new layouts in the patched copy (``make
spare-scripts``)::

    spare check: PASS
    SIGNOFF PASS slice_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS evb_spare: 32 passed; not applicable: rebuilt, faults
    make spare-scripts passed
    make signoff passed

The spares' routed DEF files (sha256 41a68378 and 54d46c28) are the same,
byte for byte, as those of the working build whose sign-off wrote the
record. The figures are those of the run record (Spare cells of release
1.4): flat setup +0.208 ns and hold +0.105 ns, flat insertion 4.229 ns and
skew 0.593 ns at the slow corner, flat drop 19.40 mV against 24 mV, virus
power 443.9 mW at the typical corner, the scan shift through all 4 slice
chains and all 20 top chains, the four-state reset (3,008 checks), both
netlists equal to their RTL, memory BIST and ECC on the routed netlists,
the views at most +0.106 ns better than sign-off, and the correlation at
most +0.008 ns (slice) and +0.014 ns (top).

A first clean-checkout run of commit 35edb66, beside a CI run of the same
commit, stopped when the machine's disk filled during release 1.1's top;
it is not counted. The commits between 35edb66 and 879ce26 change
documents, records and the picture only.

Release 1.5
-----------

``make signoff THREADS=7 PNR_THREADS=8`` on a clean checkout of commit
6ffa70b took 4,278 s (71 minutes) and ended ``make signoff passed``; for
its first 20 minutes a CI run from a clean clone of commit c1da101 shared
the machine. It rebuilt releases 1.1, 1.2 and 1.4 and found their routed
DEF files the same, byte for byte, as the signed-off ones
(``runs/layouts.sha256``), ran release 1.4's spare check with its faulty
cases and signed release 1.4's slice off again, then built release 1.5: the
edit table made again as committed, the patched bench and its faulty case,
the ECO on release 1.4's top, the GDS comparison, the spare check with the
table and the fix's path class, each with its faulty cases, the new top
signed off with its own configuration and compared with the record in
``runs/signoff.csv``, and the project's scripts on the new top in the
patched copy (``make metal-scripts``)::

    build/spare/evb/final/evb_top.def: OK
    SIGNOFF PASS slice_spare: 31 passed; not applicable: rebuilt, levels, faults
    GDS comparison: PASS in 14 s
    spare check: PASS
    SIGNOFF PASS evb_metal: 33 passed; not applicable: rebuilt
    metal paths: 7 endpoints, worst setup 0.401 ns, worst hold 1.142 ns
    make metal-scripts passed
    make signoff passed

The new top's routed DEF (sha256 1923299f) is the same, byte for byte, as
that of the working build whose sign-off wrote the record and as CI's.
Sign-off's goals all held (no cell added, removed, moved or resized, 81
rerouted nets of 81 allowed, 442.25 mW of 442.67), and so did the frozen
table (base layers, ports, pins, pin order, outline, clock tree, and Via4,
Metal5, TopVia1 and TopMetal1 unchanged), DRC, LVS, coverage (99.57% of
lines, 99.24% of branches), mutants (27 of 30, 19 of 20 in control) and
the fault ``metal_no_clamp``. The figures are those of the run record
(Release 1.5: the TIMEOUT range held in metal): flat setup +0.155 ns and
hold +0.104 ns, flat insertion 4.229 ns and skew 0.592 ns at the slow
corner, flat drop 19.40 mV against 24 mV, the scan shift through all 20
top chains, the four-state reset (3,008 checks), the top equal to its
patched RTL, memory BIST and ECC on the routed netlists, the views at most
+0.108 ns better than sign-off, and the correlation at most +0.008 ns
(slice) and +0.014 ns (top). The commits after 6ffa70b change documents,
records and the pictures with their make targets only.

Release 1.6
-----------

``make signoff THREADS=7 PNR_THREADS=8 SIGNOFF_RECORD=--record`` on a
clean checkout of commit 89f4286, alone on the machine, took 11,287 s
(3 hours 8 minutes) and ended ``make signoff passed``. It rebuilt releases
1.1, 1.2, 1.4 and 1.5 and found their routed DEF files the same, byte for
byte, as the signed-off ones (``runs/layouts.sha256``), and ran release
1.4's spare check and release 1.5's edit-table, bench, GDS-comparison,
spare and path-class checks, each with its faulty cases (about 39 minutes
in all). It then built release 1.6: the new bench's faulty case on release
1.5's RTL and the mixed-length run held to 39,660 Mb/s, which both fail as
they must; the new slice through detailed routing with its output-buffer
ECO and spares; release 1.5's top over it with the slice clock edit (11
minutes); the floorplan check with its faulty cases and the early checks
of both levels; each level signed off with its own configuration, with the
figures recorded (slice 42 minutes, top 69 minutes); and the project's
scripts in the patched copy (``make rate-scripts``, 22 minutes)::

    build/metal/evb/final/evb_top.def: OK
    release 1.6's bench on release 1.5's RTL: failed at the new checks as expected
    held to 39,660 Mb/s, the mixed-length run fails as expected
    SIGNOFF PASS slice_rate: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS evb_rate: 32 passed; not applicable: rebuilt, record
    correlation PASSED: 0 endpoints over the tolerance, 0 errors
    make rate-scripts passed
    make signoff passed

The recording runs left ``runs/signoff.csv`` as committed, so every
recorded figure came out again. The layouts are the same, byte for byte,
as those of the working build of commit 2b9183a and of CI's clean clone of
commit db843b0: the new slice's routed DEF with its spares (sha256
80e6707c), its output-buffer ECO (8a1271b8) and release 1.6's top
(8b6460da). Slice setup is +0.193 ns and hold +0.082 ns; the top's setup
is +0.118 ns and hold +0.078 ns; sign-off power is 102.02 mW for the slice
and 441.64 mW for the top; coverage is 99.58% of lines and 99.24% of
branches at the top, and mutants 26 of 30 (18 of 20 in control) at the
top and 27 of 30 (18 of 20) for the slice. The project's scripts gave
flat setup +0.102 ns and hold +0.082 ns, a flat clock of 4.183 ns latest
insertion and 0.547 ns skew at the slow corner, a flat drop of 19.80 mV
against 24 mV, the scan shift of both levels, the four-state reset, both
levels equal to their RTL, memory BIST and ECC on the routed netlists, and
the views and correlation within their tolerance (Release 1.6: pairing
across fragments). The commits after 89f4286 change documents and records
only.

A first run, on a clean checkout of commit e4e7809, was stopped after 16
minutes, still in release 1.1's slice, to leave the machine to CI's run
on a clean clone of commit db843b0; it is not counted.

Release 1.0 rebuilt
-------------------

To see that release 1.0 stays buildable, ``make signoff THREADS=14
PNR_THREADS=8`` ran on a clean checkout of commit a8d4080 after the release
1.1 run, alone on the machine. It took 2,985 s and ended ``make signoff
failed: signoff-slice signoff-evb``::

    SIGNOFF FAIL slice (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL evb (not signed off): 29 passed; failed: lock, levels; not applicable: frozen, rebuilt, faults

Both levels built from synthesis to GDS, and every other check passed,
DRC, LVS and the record included (17 of 17 and 18 of 18: the figures of
release 1.0 came out again). ``lock`` fails at both levels because the
locked limits gained the outline goals (top 6,795,000 um2, slice
1,315,000 um2) after release 1.0, so that commit's copies of
``signoff/evb.limits.toml`` and ``signoff/slice.limits.toml`` no longer
match the lock; the top's ``levels`` fails only because the slice's report
says FAIL. Both layouts of release 1.0 lie within the new goals (6,794,800
and 1,314,800 um2), but release 1.0 cannot pass sign-off against today's
lock without a new commit, which would be a new release. Every project
script passed on it: flat timing, clock, drop, scan shift, reset,
equivalence, BIST, views and their comparison with flat timing (the ECC
bench, the views' comparison with sign-off and the correlation came with
release 1.1).
