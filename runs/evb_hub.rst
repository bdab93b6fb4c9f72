Top hub height and the record SRAM
==================================

The top's first placement, with the slices' abstract from a placed slice at
``CONTEXTS`` = 32 and the planned hub of 264.6 um, met timing (worst slack
+0.18 ns) but overflowed in global routing across the hub's centre. The
worst spot, at (1642, 1238) um next to the record SRAM, asked for 437% of
the tracks that detailed routing can fill, and 4.8% of the die was over
100%.

Cause
-----

Most of the overflow was horizontal, on Metal3 and Metal5. The nets at the
hot spot were mostly the counters' (``u_monitor``, 68 counters of 32 bits
and their read multiplexer), the trigger record's and the register port's,
all of which meet the shifter at the hub's centre. The record SRAM stood
there too, against the south channel just west of the central channel, and
closed Metal1 to Metal4 over 596 um of the hub's lower half.

Fix
---

We raised the hub to 340.2 um (20 rows more), which keeps hub and channels
in whole rows, and moved the record SRAM a quarter of a slice width in from
the west end, where the hub carries only the west slices' own traffic. With
the ``CONTEXTS`` = 8 outline the overflow gathered at the SRAM's ends, so the
SRAM now stands at the hub's mid-height, and routes pass above and below it.

.. list-table::
   :header-rows: 1

   * - hub (um)
     - record SRAM
     - overflow (tracks)
     - die over 100%
     - peak
   * - 264.6
     - beside the central channel, south edge
     - 43,914
     - 4.8%
     - 437%
   * - 340.2
     - beside the central channel, south edge
     - 13,623
     - 2.4%
     - 220%
   * - 340.2
     - quarter slice width in, south edge
     - 6,756
     - 0.5%
     - 201%
   * - 340.2, ``CONTEXTS`` = 8 outline
     - quarter slice width in, south edge
     - 7,231
     - 0.9%
     - 237%
   * - 340.2, ``CONTEXTS`` = 8 outline
     - quarter slice width in, mid-height
     - 6,738
     - 0.8%
     - 127%

The taller hub adds 76 um to the die's height (0.24 mm2). The hub still
overflows by about 7,000 tracks on 1% of the die, mostly around the SRAM's
east end and the hub's centre. Not tried yet: a region for the counters away
from the shifter, and the hub's own cell density.
