Clock trunk, routing and ECO of the top
=======================================

The top goes from placement to GDS in the same stages as the slice, each
started from the database that the stage before it saved under
``build/evb/STAGE``: the clock trunk and tree (``cts-evb``), global route
(``groute-evb``), detailed route with fill (``route-evb``), an ECO on the
routed database (``eco-evb``) and the final stage (``final-evb``), which
merges the slices' and the record SRAM's GDS and writes the hand-off views.
It reads the routed slice's abstract, timing views and GDS from
``build/slice/final``. On 8 threads the stages take 18, 47, 41, 21 and 14 s,
and the views 10 s.

Clock trunk and tree
--------------------

The first tree, built in one pass from the trunk's last buffer with the 70
clock gates' outputs in the same list, balanced the gates' clock pins like
registers. The registers behind each gate then came out 0.4 to 1.4 ns late,
the read-multiplexer flops of the monitor last (4.78 ns), and setup failed
by 1.48 ns on 283 endpoints. The clock-tree hook now builds the gated trees
and ``reg_clk``'s first, with buffers only, and the trunk's tree after them.
The tree builder then sees the delay behind each gate and clocks the gate
earlier, and the top's registers all lie within 0.18 ns of each other.

A first try of that order left one leaf inverter driving 32 loads, because
the stock stage copies clock inverters to their loads after the hook. The
gated trees are therefore built without inverters.

.. list-table:: Slow corner, at the tree stage (placement estimates)
   :header-rows: 1

   * - tree
     - gate clock pins (ns)
     - top registers (ns)
     - slice clock pins (ns)
     - setup WNS before repair (ns)
   * - one pass, gates in the list
     - 3.60 to 3.69
     - 3.60 to 5.06
     - 2.04
     - -0.71
   * - gated trees first
     - 2.61 to 2.94
     - 3.53 to 3.70
     - 2.05
     - -0.13

The other misses at the tree stage all started at ``scan_en`` and
``test_mode`` (122 and 123 endpoints), which the layout constraints timed at
160 MHz from the north end of the die to every slice and to the register
clock's flops. Every sign-off mode holds them constant, so their own paths
are now false in the layout constraints (Timing specification, Modes), and
the tree stage ends with setup and hold met at both corners.

Routing
-------

Global routing leaves about 6,300 gcell edges over the capacity that the
router plans with, 2.1% of the die over 100% of what detailed routing can
fill at its tightest (778, 1,138) um, in the hub east of the record SRAM.
Every such edge still has free tracks, and detailed routing closed in ten
passes with no violation.

The first detailed route left 118 markers: 108 Metal5 shorts and 2 pins
without metal, all at the periphery. The Metal5 bridges that take each VDD
strap under the VSS bar had 6 um landings, which reached 4.5 um into the
slices, whose abstract blocks Metal5. The bars are now 8.5 um wide instead
of 10 um and the landings 3.4 um, all inside the periphery, and the grid
generator's own pins at the cut-back strap ends are removed. The south VDD
bar's resistance rises by 18%, which the flat drop run includes.

Sign-off's antenna check then failed on four nets into the slices
(``trs_record[8]``, ``trs_record[15]``, ``bist_data[0]`` of ``u_slice2``
and ``u_slice3``, ratios 222 to 396 against 200). The slice's abstract gives
58 of its inputs their gate area on Metal5 only, so the router's own repair
does not count them as gates. A hook before global routing now puts a diode
in the channel beside each of the slices' 1,192 inputs, and the check passes.

ECO and the sign-off slack
--------------------------

The ECO is the slice's script with its settings from the level's make
include. With the slice's settings the routed top ended 1 ps short at the
slow corner, on the monitor's read path from ``u_reg_port.access_addr`` to
``u_monitor.counter_read``, whose last 1.7 ns are wire across the hub. The
flow's extraction read that path 0.44 ns faster than sign-off, which takes
the rules' capacitance times 1.12 at the slow corner. The top's ECO now
extracts with a copy of the rules whose capacitance is scaled by 1.12
(``scripts/scale_rules.py``), which brings the same net to within 1% of
sign-off's capacitance, and aims at 0.2 ns. The slice's extra slew limit of
0.6 ns added 2,700 buffers at the top, whose routes the router had not
closed after 27 passes, so the top keeps Liberty's limits.

.. list-table:: Sign-off slack of the routed top, every mode
   :header-rows: 1

   * - ECO
     - setup (ns)
     - hold (ns)
   * - slice settings
     - -0.001 (1 endpoint)
     - not read
   * - slice settings, more area for buffers
     - -0.045 (1 endpoint)
     - +0.118
   * - capacitance scaled by 1.12, 0.2 ns aim
     - +0.174
     - +0.108
   * - same, ``bist_mode`` timed, gated trees without a non-default rule,
       slice of commit 1973fef
     - +0.178
     - +0.074

Clock of the slices on the routed wires
---------------------------------------

The tree is balanced on placement estimates against the latest internal
latency that the slice's view gives. Flat across the levels on the routed
top (``make clock-latency``), the slices' registers then came out about
0.35 ns ahead of the hub's at the slow corner, and the skew was 0.686 ns
against 0.7 ns. The ECO now first puts ``sg13g2_buf_8`` cells at each
slice's clock pin until the pin's arrival plus the slice's own mean latency
(1.41 ns at the slow corner, from that run) meets the mean arrival of the
hub's registers, and repairs setup and hold after it.

.. list-table:: Flat ``core_clk`` at the slow corner
   :header-rows: 1

   * - ECO
     - buffers a slice pin
     - insertion delay (ns)
     - skew (ns)
   * - no clock step
     - 0
     - 2.57 to 3.26
     - 0.686
   * - clock step, first final layout
     - 4
     - 2.96 to 3.33
     - 0.370
   * - clock step, layout of commit 6bedebc
     - 2
     - 2.96 to 3.36
     - 0.394
   * - clock step, layout of commit 1973fef
     - 3
     - 2.85 to 3.29
     - 0.444

Wells and dangling buffers
--------------------------

Sign-off's DRC found 64 NW.b1 markers (1.8 um of p-well between n-wells of
different nets) along the record SRAM's south edge, which faces the hub's
rows: the row below it ended 1.9 um from the macro with the 1 um halo of
the row cut. Rows are now cut 4 um above and below the macros. The flat
timing run then failed on three repair buffers that the ECO had left
driving nothing, with no wire on their output; the ECO now removes such
cells and routes their input nets again.

Test pins and the register clock's tree
---------------------------------------

The first full sign-off of the top failed two checks. Hold in ``shift``
at the fast corner missed by 6 ps from ``bist_mode`` to the BIST
controller's ``mode_delay[0]``: ``bist_mode`` had been made false in the
layout constraints together with ``scan_en`` and ``test_mode``, but scan
shift leaves it free, so sign-off times it there. It is timed again, and
only ``scan_en`` and ``test_mode`` stay false. The electrical check found
a slew of 2.97 ns against 2.507 ns at ``clkbuf_2_0_0_reg_clk/A``: the net
before it, with the tree builder's non-default rule of double width and
spacing, went 5.8 mm round the congested hub. The gated trees and
``reg_clk``'s tree are now built with ``-apply_ndr none``; the trunk's own
tree keeps the tree builder's default. Sign-off's antenna, electrical, slack, routing and
clock checks then passed with setup +0.237 and hold +0.117 ns, and
+0.178 and +0.074 ns on the slice of commit 1973fef.

Not checked here
----------------

Each setting ran once, with one seed and 8 threads. The residual 0.13 ns
between the scaled extraction and sign-off on the read path is not
explained; the ECO's margin covers it. The hold repair also sees the scaled
capacitance at the fast corner, where sign-off takes 0.88 times it, so hold
rests on the 0.1 ns margin.
