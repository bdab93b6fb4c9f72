Timing correlation with sign-off
================================

On release 1.0 the top's sign-off read ``trg_bcid[8]`` at +0.006 ns of
setup, while the ECO stage, which had repaired the top on its own
extraction, read the same path at +0.68 ns and left it alone. The
hand-off views carried the ECO's reading. ``make correlate`` now measures
the gap on every routed layout: each level is timed in the router on its
routed database, once for every parasitics source, and the 200 worst
setup endpoints at the slow corner (``func`` and ``bist``) and the 200 worst
hold endpoints at the fast corner (``func``, ``bist`` and ``shift``) are
compared with sign-off's own slack at the same endpoints. A positive
difference means that the flow reads the endpoint better than sign-off.

The sources are the ECO stage's extraction with the platform's via
resistance (``eco_setrc``) and with the technology LEF's (``eco_cuts``), the
same on the slow corner's rules at both corners, as the ECO session
extracts (``eco_run``), the SPEF that ``make views`` writes (``views``), and
sign-off's own SPEF read in the router's timer (``signoff_spef``), which
separates the timer's share from the parasitics'.

Cause
-----

The trigger path's last stage, a 1x buffer behind the net from the input
pin's inverter pair, took 1.53 ns in sign-off and 0.91 ns in the ECO's
timing, at the same load (64 fF) and the same slew at the buffer's output.
The difference lay in the net before it, 3.57 mm long since it ran round
the south-west slice: 2,102 um of Metal5, 1,187 um of Metal4 and 285 um of
Metal3, with 128 vias on the way from driver to load, as the wire stepped
down to Metal3 under every rail crossing. Its resistance from driver to
load, from each extraction of the release 1.0 layout:

.. list-table:: Net from ``rebuffer38603/Y`` to ``rebuffer6760/A``, slow corner
   :header-rows: 1

   * - extraction
     - resistance (ohm)
     - capacitance (fF)
   * - ECO stage, platform's via resistance
     - 1,794
     - 423
   * - ECO stage, technology LEF's via resistance
     - 3,810
     - 423
   * - sign-off
     - 4,222
     - 406

The capacitance agrees within 4%, and the wire's own resistance within
10%. The vias make the rest: the platform's RC script, which every flow
stage sources, stores 2 ohm on each of Via1 to Via4 (a tenth of the
technology LEF's 20 ohm, 0.4 and 0.22 ohm on the top vias for 4 and 2.2),
and the extraction takes via resistance from the database. Sign-off sets
the LEF's values before it extracts. The same database fed the hand-off
views and the flat runs, so all three read every via-rich net too fast.

The second part of the gap was the reference of the port budgets. The ECO
read the constraints that the flow had written at the clock tree, whose
input and output delays name the register that was nearest the mean clock
arrival on estimated wires. On the routed clock that register sat up to
0.2 ns off the mean, which sign-off measures on its own extraction.

Fix
---

``flow/cut_resistance.tcl`` sets every cut layer's resistance back to the
technology LEF's value in each session that extracts: the ECO stage, the
timing views, the hand-off set, the flat runs and the clock figures. The
ECO stage now reads the project's layout constraints after its first
extraction, so that the port budgets count from the register that sits at
the mean of the routed clock, as in sign-off.

Before and after
----------------

Release 1.0 layout, before the fix (``make correlate`` on copies of the
routed databases, views and sign-off reports of the clean build of commit
0e78c4e), flow minus sign-off in ns over the 1,000 compared endpoints of
each level:

.. list-table::
   :header-rows: 1

   * - level
     - source
     - class
     - endpoints
     - median
     - most optimistic
     - most pessimistic
   * - slice
     - ``eco_setrc``, ``views``
     - all
     - 1000
     - +0.005
     - +0.267
     - -0.095
   * - slice
     - ``eco_cuts``
     - all
     - 1000
     - +0.001
     - +0.008
     - -0.095
   * - slice
     - ``signoff_spef``
     - all
     - 1000
     - -0.000
     - +0.001
     - -0.052
   * - top
     - ``eco_setrc``, ``views``
     - all
     - 1000
     - +0.006
     - +0.674
     - -0.247
   * - top
     - ``eco_setrc``, ``views``
     - hub wire
     - 54
     - +0.105
     - +0.674
     - -0.247
   * - top
     - ``eco_cuts``
     - all
     - 1000
     - +0.000
     - +0.050
     - -0.229
   * - top
     - ``signoff_spef``
     - all
     - 1000
     - -0.000
     - +0.002
     - -0.212

The router's timer agrees with sign-off's to 2 ps on sign-off's own SPEF,
so the optimistic gaps were the parasitics'. With the LEF's via resistance
the ECO's extraction came within +0.050 ns at the top (at ``trg_bcid[8]``,
whose long net still read 10% less resistance than sign-off's) and
+0.008 ns in the slice. SRAM read and write paths stay within 0.01 ns in
every source but ``eco_setrc``. The pessimistic tail, up to -0.21 ns at
``tx0_data[39]`` even on sign-off's own SPEF, was read then as the
reference register: the router's copy of the constraint helper picks
``u_monitor.events[87]`` where sign-off picks
``u_monitor.g_slice[1].g_counter[10].count[28]``. On release 1.1, with the
same register in both, the gap stays; its cause is the timers' reading of
the reference register's arrival (The outputs' pessimistic tail traced,
below). It errs on the safe side and is listed, not removed.

On the layout of release 1.1, built with the fix, ``make correlate`` passes
with no endpoint over its tolerance of 0.10 ns:

.. list-table:: Flow minus sign-off on the layout of release 1.1, 1,000 endpoints a level (ns)
   :header-rows: 1

   * - level
     - source
     - median
     - most optimistic
     - most pessimistic
     - where most optimistic
   * - slice
     - ``eco_cuts``, ``views``
     - +0.001
     - +0.009
     - -0.080
     - hold at the ingress even SRAM's ``A_DIN[0]``
   * - slice
     - ``eco_run``
     - +0.002
     - +0.078
     - -0.080
     - the same endpoint, read on the slow corner's capacitance
   * - slice
     - ``eco_setrc``
     - +0.001
     - +0.065
     - -0.057
     - setup at ``u_ingress.u_store.read_even[5]``
   * - top
     - ``eco_cuts``, ``views``
     - +0.001
     - +0.014
     - -0.229
     - setup at ``u_trigger_record.trigger_event[3]`` from ``trg_event[3]``
   * - top
     - ``eco_run``
     - +0.002
     - +0.053
     - -0.229
     - hold at ``u_slice0/rx_data[10]``
   * - top
     - ``eco_setrc``
     - +0.004
     - +0.399
     - -0.237
     - setup at ``u_bist_ctrl.bist_en`` from the reset synchronizer
   * - top
     - ``signoff_spef``
     - -0.000
     - +0.001
     - -0.227
     -

By class, the ECO's extraction reads SRAM reads and writes within 0.011 ns
of sign-off at both levels, register-to-register paths within +0.005 ns
and the top's hub wires within +0.014 ns. The ECO session itself reads hold
at the fast corner on the slow corner's capacitance, which makes SRAM data
inputs look up to 0.078 ns better than they are; the hold margins allow for
it (specification, Timing, Repair margins).

The pessimistic tail at the top, up to -0.229 ns, lies on the outputs that
the slices drive through the hub (``txP_data``), and shows on sign-off's own
SPEF as well, with the same reference register in both, so it is the timer's
and not the parasitics' (traced below). It errs on the safe side, so the ECO
repairs those paths harder than sign-off needs.

The outputs' pessimistic tail traced
------------------------------------

``make correlate-reference`` times four outputs of the top in ``func`` at
the slow corner from the routed DEF on sign-off's own SPEF, once in the
router's timer and once in the open OpenROAD that sign-off runs, each
counting the budget from sign-off's reference register
(``u_monitor.g_slice[2].g_counter[1].count[23]``). The open timer gives
sign-off's slack at all four, to the picosecond; the router's timer reads
them 0.139 to 0.227 ns worse (release 1.1, the release run's build):

.. list-table:: Output setup slack, func, slow corner, on sign-off's SPEF (ns)
   :header-rows: 1

   * - output
     - sign-off
     - open OpenROAD
     - router
     - router, data arrival / required
     - open, data arrival / required
   * - ``tx0_data[60]``
     - +0.634
     - +0.634
     - +0.407
     - 6.475 / 6.882
     - 6.472 / 7.106
   * - ``tx1_data[16]``
     - +0.607
     - +0.607
     - +0.383
     - 6.500 / 6.882
     - 6.499 / 7.106
   * - ``trg_busy``
     - +0.915
     - +0.915
     - +0.776
     - 5.592 / 6.368
     - 5.591 / 6.506
   * - ``rx0_ready``
     - +1.456
     - +1.456
     - +1.231
     - 5.952 / 7.182
     - 5.950 / 7.406

The data arrival agrees within 3 ps; the required time differs. Both take
the required time from the reference register's clock arrival, since the
output budget counts from it (``-reference_pin``). The router's timer takes
that register's early arrival, with the 0.95 derate (3.489 ns after the
edge: ``count[23]/CLK`` at 9.739 ns in its path report), and then credits the clock path that it shares with the
launching register (reconvergence pessimism, 0.143 ns for the slices'
outputs, 0.229 ns for ``trg_busy``). The open timer takes the late
arrival, with the 1.05 derate (3.856 ns: ``count[23]/CLK`` at 10.106 ns),
and credits nothing. 3.856 - 3.489 -
0.143 = 0.224 ns at the slices' outputs. The earlier explanation, the
different reference register that each picked on release 1.0, held there
too but is not the whole cause: with the same register the gap stays.

The router's reading is the usual one for a setup check, the capturing
clock taken early. Sign-off's counts each output budget from a point
0.183 ns later than the nominal mean arrival that the specification names
(3.673 ns at the slow corner), so at the outputs sign-off's setup slack is
that much more generous than the specification's reference and the router's
about 0.04 ns harsher. No check turns on it: the worst output on the router's
reading is ``tx1_data[16]`` at +0.383 ns, and the ECO, the flat runs and the
hand-off views, all timed by the router, carry the harsher figure. It stays
as a finding, not an open item, since no check of the project's or sign-off's
fails under either reading.

Margin
------

The timing specification (Repair margins) now derives the ECO's margins
from these figures: sign-off must show 0.10 ns of setup and 0.05 ns of
hold, the ECO aims at that plus the worst difference it reads, and builds
at a pinned thread count repeat exactly, so run-to-run noise adds nothing.
The slice's hold margin went from 0.10 to 0.15 ns on that account, and the
slice's sign-off hold went from +0.067 ns (release 1.0) to +0.143 ns.

Rebuilt with the fix alone, the top came out at +0.297 ns of setup. After
the slice's new hold margin changed its views, the next top build missed in
the ECO's own timing by 0.055 ns on two monitor counters' increments and
held +0.078 ns of recovery on the reset into them. Their gated clocks sat
0.1 to 0.25 ns ahead of the event registers that feed them, and the ECO's
logic repair could not close the 5.4 ns ripple increments ("further steps
gained less than they cost"; a round that tried was taken back at +9.6%
area). A routed ``repair_clock_tree`` round on the top made the skew worse
(537 to 576 ps) and was undone. The ECO now delays each counter's gated
clock by one buffer before it repairs (``flow/evb/counter_clock_delay.tcl``,
68 gates), since the counters feed only each other and the register port's
read path, with 4 ns in hand. That build ended the ECO at +0.265 ns and
sign-off at +0.261 ns of setup and +0.083 ns of hold. A hold margin of
0.15 ns was tried at the top as well, before the counter fix; it did not
cause the counters' miss, which a hold margin of 0.10 ns showed too, and
the top keeps 0.10 ns.

.. list-table:: Sign-off, release 1.0 and release 1.1 (ns)
   :header-rows: 1

   * - level
     - setup, release 1.0
     - hold, release 1.0
     - setup, release 1.1
     - hold, release 1.1
   * - slice
     - +0.173
     - +0.067
     - +0.214
     - +0.143
   * - top
     - +0.006
     - +0.120
     - +0.261
     - +0.083

Not checked: the typical corner is not compared, and recovery and removal
are left out of the 200 endpoints, whose classes come from names alone.
