Sign-off run of the routed slice
================================

The routed slice was signed off in full with
``signoff run signoff/slice.toml -j 8 --out build/signoff_slice``, on the
DEF, GDS and synthesized netlist of ``make final-slice``. A run takes about
20 minutes on 8 threads, most of it in the mutants and in DRC. Between
layouts only the slack and electrical checks were run (75 s), as recorded in
Routing of the slice.

.. image:: slice_routed.png
   :alt: routed slice, Metal2 to Metal5, TopMetal1 hidden

The picture comes from ``make picture-final-slice`` (copied from
``build/slice/final``), on the layout of commit 1973fef. The six SRAMs lie
in four strips along the south edge, the pins along the north edge.

First run
---------

The first full run, on the first layout after its ECO, failed on three
checks. Timing, LVS, routing, antennas, the grid and the drop passed.

::

    FAIL  mutants      1 of 2 items passed, 1187 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    FAIL  drc          3 of 4 items passed, 1436 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
              at (995.60, 459.99) in evb_slice, (389.76, 459.99) in evb_slice
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for slice: run once with --record, and commit it

Both DRC markers are bands along the top edge of strip 3, over the whole
width of each SRAM, from y = 459.2 to 460.8 um. Strip 3 stands flipped (MX)
with its pins to the north, so the SRAMs' n-well runs along their top edge.
The first row above it, 2.2 um higher, is flipped too, and puts its cells'
n-well along its bottom edge. The p-well between the two was about 1.6 um.
No other strip has a flipped row right above a flipped macro.

The slice's row script (``flow/slice/tapcell.tcl``) now cuts that row over
each flipped SRAM, 2 um past its ends, after the common row cut. The slice
was laid out again from the floorplan, which changed the placement and tree
a little (see Clock tree of the slice). The ECO's hold margin was raised
from 0.05 to 0.1 ns at the same time, because the new layout missed hold by
29 ps at an SRAM address pin at the fast corner. The final run was made
with ``--record``, which wrote the main figures to ``runs/signoff.csv``.

Final run
---------

::

    PASS  slack        63 of 63 items passed, 223 s
    PASS  routing      6 of 6 items passed, 240 s
    PASS  clocks       15 of 15 items passed, 279 s
    PASS  lvs          11 of 11 items passed, 396 s
    PASS  ir           2 of 2 items passed, 734 s
    FAIL  mutants      1 of 2 items passed, 990 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1100 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL slice (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - final run
   * - setup slack, slow corner (ns)
     - +0.042
     - +0.035
   * - hold slack, fast corner (ns)
     - +0.079
     - +0.018
   * - DRC markers outside the SRAMs
     - 2 (NW.b1)
     - 0
   * - clock latency, mean, slow corner (ns)
     - 
     - 1.495
   * - clock skew (ns)
     - 
     - 0.243
   * - port register skew (ns)
     - 
     - 0.127
   * - worst register clock slew (ps)
     - 
     - 67
   * - static drop at virus power
     - 
     - 1.64 mV (0.14%, limit 0.4%)
   * - power (mW)
     - 99.7
     - 99.3
   * - cells placed, area (mm2)
     - 27,938, 0.595
     - 27,897, 0.592
   * - signal wire (m)
     - 2.47
     - 2.38

The one failing check is the bench's mutant score, which is listed in
``signoff/pending`` with its six survivors. The layout passes every check of
its own.

What was not checked
--------------------

DRC and LVS see the SRAMs as black boxes, and the density rules were not
run, since the slice has no metal fill. The drop is the slice's own, from its
TopMetal1 straps as ideal supplies; the top's share is judged at the top.
The top's full sign-off was not run, and the top has not yet taken the
routed slice's abstract and timing views from ``build/slice/final``. Flat
timing of both levels on the routed slice was not run. The SRAM clock pin
slews (up to 0.154 ns at the typical corner, see Clock tree of the slice)
are not judged by the clock check.

Mutants after the bench's new cases
-----------------------------------

The bench gained cases for the reassembly flush, full ingress queues and
counter increments after the final run. The slice's own draw was run again on
it (``signoff run signoff/slice.toml --only lock,design,bench,mutants``, at
commit 48b1f76, 167 s on 8 threads) and still catches 24 of 30, with
the same six survivors: the correction of one column in the reassembly even
word's decoder, the collar's read stage without reset, the odd SRAM's read
enable during a write, and three context-table terms. The row in the pending
list stands.

Layout of commit 1973fef
------------------------

On a rebuild from a clean build folder, the unchanged slice flow gave a
layout whose sign-off slack failed setup by 0.048 ns in ``func`` and
``bist`` at the slow corner, on one endpoint: the ingress store's check
path from ``u_ingress.u_store.dout_even[59]`` through the syndrome XORs
to ``read_even[47]``, whose last 0.8 ns are a 144 fF net and two repeaters.
The ECO had read that layout at +0.127 ns with the platform's extraction
rules, 0.175 ns better than sign-off, which takes the rules' capacitance
times 1.12 at the slow corner. The ECO of the slice now extracts with the
scaled copy of the rules that the top's ECO already used (Clock trunk,
routing and ECO of the top), with its other settings unchanged. The
routed slice then ended at +0.111 ns by the ECO's own count.

The full run ``signoff run signoff/slice.toml -j 8 --record`` on that
layout took 16.4 minutes and signed the slice off:

::

    PASS  slack        63 of 63 items passed, 204 s
    PASS  lvs          11 of 11 items passed, 387 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  gatesim      24 of 24 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 868 s
    PASS  drc          3 of 3 items passed, 982 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures, layout of commit 1973fef
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, every mode (ns)
     - +0.080, SRAM read ``u_reassembly.u_store.u_even`` to ``dout_even[50]``
   * - hold slack, fast corner, every mode (ns)
     - +0.103, ``u_collar.macro_bist_addr[1]`` to the SRAM's BIST address pin
   * - port register skew, slow corner (ns)
     - 0.142 (limit 0.5 in ``func`` and ``bist``)
   * - worst register clock slew, typical corner (ps)
     - 64 (limit 150)
   * - static drop at virus power
     - VDD 1.65 mV (0.137%), VSS 1.63 mV (0.136%), limit 0.4%
   * - power, virus run (mW)
     - 98.8
   * - cell area (um2), signal wire (m)
     - 593,726, 2.37
   * - coverage, lines and branches
     - 99.80%, 99.44%
   * - mutants, all and control
     - 27 of 30, 17 of 20

DRC and LVS see the SRAMs as black boxes; density was not checked, as
before.

Layout at the new outline
-------------------------

``signoff run signoff/slice.toml -j 6 --record`` on the routed slice of
commit 99ad893, a build whose floorplan and placement had read older
constraints (runs: Slice at the new outline, Clean build) (1,455.36 x 903.42 um, reset budget of 3.0 ns, SRAM clock
drivers raised, rail stacks widened at the hot spots), with the top's own
runs sharing the machine: 28 checks, SIGNOFF PASS in 22 minutes. The
figures are in ``runs/signoff.csv``::

    PASS  slack        63 of 63 items passed, 374 s
    PASS  ir           2 of 2 items passed, 752 s
    PASS  drc          3 of 3 items passed, 1034 s
    PASS  mutants      2 of 2 items passed, 1289 s
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures, layout of commit 99ad893
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, every mode (ns)
     - +0.051, ``u_ingress.u_store.dout_check[14]`` to ``read_even[70]``
   * - hold slack, fast corner, every mode (ns)
     - +0.087, ``trs_record[38]`` to ``u_emitter.record[38]``
   * - port register skew, slow corner (ns)
     - 0.113 (limit 0.5 in ``func`` and ``bist``, 1.2 in ``shift``)
   * - worst register clock slew, typical corner (ps)
     - 63 (limit 150)
   * - static drop at virus power
     - VDD 1.58 mV (0.132%), VSS 1.80 mV (0.150%), limit 0.4%
   * - power, virus run (mW)
     - 100.6
   * - cell area (um2), signal wire (m)
     - 600,434, 2.37
   * - coverage, lines and branches
     - 99.80%, 99.44%
   * - mutants, all and control
     - 27 of 30, 17 of 20

``scan_en`` is timed in ``shift`` since commit 2e00fa4. Read with
sign-off's own parasitics of this run and the shift SDC, its worst paths
are to clock gates' test enables with 23.87 ns of setup slack at the slow
corner, and to the scan enables of context-table flops with 0.15 ns of hold
slack at the fast corner (0.33 ns at the slow one), without the 5% derate
that sign-off adds; sign-off's own slack check of ``shift`` passed.
The denser slice draws 100.6 mW from a smaller area, and its own drop rose
from 0.137% to 0.150%, inside its 0.4%.

Final layout, clean build
-------------------------

``signoff run signoff/slice.toml -j 14 --record`` on the clean build of
commit 0e78c4e: 28 checks, SIGNOFF PASS in 16 minutes, figures in
``runs/signoff.csv``::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures, clean build of commit 0e78c4e
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, every mode (ns)
     - +0.173, ``u_collar.expected_stage[2]`` to ``u_collar.bist_fail[4]``
   * - hold slack, fast corner, every mode (ns)
     - +0.067, ``u_ingress.mem_row[3]`` to the odd SRAM's ``A_ADDR[3]``
   * - setup slack, ``shift``, slow corner (ns)
     - +23.959
   * - port register skew, slow corner (ns)
     - 0.258 (limit 0.5 in ``func`` and ``bist``); mean latency 1.474
   * - worst register clock slew, typical corner (ps)
     - 68 (limit 150)
   * - static drop at virus power
     - VDD 1.75 mV (0.146%), VSS 1.90 mV (0.158%), limit 0.4%
   * - power, virus run (mW)
     - 101.1
   * - cell area (um2), signal wire (m)
     - 600,283, 2.39
   * - coverage, lines and branches
     - 99.80%, 99.44%
   * - mutants, all and control
     - 27 of 30, 17 of 20

DRC and LVS see the SRAMs as black boxes; density was not checked.
