Release 1.5: trial of the metal-only method
===========================================

Release 1.5 wires the TIMEOUT clamp and the revision bit from the hub's
spare clusters into release 1.4's routed top (physical specification,
Release 1.5: the TIMEOUT range held in metal). This record is the trial of
the method on release 1.4's top (DEF sha256 54d46c28) with the committed
edit table of commit e358660, made before the goals of
``signoff/evb_metal.toml`` were written. It was run as ``make metal-final
metal-paths-estimate metal-gds-compare metal-spare-check`` with 8 threads.

The table
---------

``scripts/metal_plan.py`` wrote the table and the budget, and checked the
gate network against the clamp for every 16-bit value. The table has 113
rows (pins that change net) on 81 nets, 35 of them new, and takes 35 spares
from four clusters:

.. list-table:: Spares taken, by cluster (the budget is 3, 3, 3, 1, 1, 1, 1)
   :header-rows: 1

   * - cluster
     - role
     - inv_2
     - nand2_1
     - nor2_1
     - a21oi_1
     - o21ai_1
     - mux2_1
     - buf_4
   * - 7 (1044, 1050)
     - combine, bits 5 to 0
     - 1
     - 3
     - 2
     - 1
     - 1
     - 1
     - 0
   * - 8 (1059, 1229)
     - bits 5 and 4, zero, revision
     - 1
     - 2
     - 2
     - 0
     - 0
     - 1
     - 0
   * - 9 (1348, 1048)
     - bits 15 to 11 all zero, all one
     - 1
     - 3
     - 3
     - 1
     - 1
     - 0
     - 1
   * - 10 (1334, 1234)
     - bits 10 to 6 all zero, all one
     - 1
     - 3
     - 3
     - 1
     - 1
     - 0
     - 1

The routing
-----------

The scratch session held 31,096 nets fixed and left the 81 nets of the
table free. The router finished with no violation and no antenna violation
after one jumper. The splice found no net outside the table changed and no
change above Metal4. The new top's DEF has sha256 1923299f, its GDS
3cb0adfe.

.. code-block:: text

   metal def scratch: 81 nets of the table, 31096 nets held
   metal route: 81 nets free, 31096 held
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   nets outside the table that the router moved: 0

Seven trimmed nets lost pins and kept the rest of their wiring; two of them
(``net1743`` and ``_01444_``, the old data nets of TIMEOUT bits 0 and 1)
have Metal5 and were fixed whole. Every spare tie that lost a pin was
routed anew.

Checks on the trial layout
--------------------------

* GDS comparison: PASS. Metal1 to Metal4 and Via1 to Via3 differ; every
  held and base layer, and every cell instance, is as in release 1.4.
* Spare check with the table: PASS. Every used spare is on its nets, every
  cluster keeps one spare of each kind, and the farthest hub cell is
  246.3 um from a cluster, as in release 1.4.
* The clamp's paths, estimated from Liberty on placement parasitics, seven
  endpoints (TIMEOUT bits 5 to 0 and ``own_read[8]``):

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup
     - worst hold
   * - slow
     - +1.302 ns (bit 2, from ``access_wdata[8]``)
     - +0.860 ns
   * - fast
     - +3.960 ns
     - +0.180 ns

What failed on the way
----------------------

* Held as special wiring, as first planned, the other nets shut in the
  spare pins: the tie nets' trunks ran over the pins that they left, and
  the router found no access point (32 pins). The ties are therefore
  routed anew, and the other nets are held as FIXED wiring, which the
  router treats the same way but keeps on their own nets.
* Marking the other nets dont_touch did not hold them: the router moved
  405 of them.
* Release 1.4 left some open spare outputs under other nets' wires, so
  that no via fits on them. The planner skips those spares
  (``spare_hub_5_oai0``, ``spare_hub_5_inv0``, ``spare_hub_10_nand1``,
  ``spare_hub_10_oai0``, ``spare_hub_10_inv0``), and cluster 5, where four
  new nets met on touching pins and the route did not close, is not used.
  The planner has since read those spares from the probe over every spare
  output (``make metal-probe``), and the table came out the same.
* A tap on ``_01490_`` (a copy of ``access_wdata[8]``) walled its own pins
  in once its wiring was opened; the planner skips that net.
* A net routed on Metal5 until the routing layers were bounded for the
  whole session rather than by net.
