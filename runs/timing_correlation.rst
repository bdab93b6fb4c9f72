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
``tx0_data[39]`` even on sign-off's own SPEF, is the reference register:
the router's copy of the constraint helper picks ``u_monitor.events[87]``
where sign-off picks ``u_monitor.g_slice[1].g_counter[10].count[28]``. It
errs on the safe side and is listed, not removed.
