Hand-off views and the timing model against flat timing
=======================================================

``make views`` writes the set that chip integration takes for each level
into ``build/views/LEVEL``: the merged GDS, the abstract LEF, the netlist
without fill cells, SPEF and Liberty at the slow, typical and fast corners
(each corner extracted with its own rules and characterized in a session
with only that corner loaded), and a stand-alone SDC of each mode, with a
manifest of checksums. ``make views-compare`` then times a few ports of
every edge with the top's Liberty model in place of the top, and flat with
both netlists and their SPEF, at the slow, typical and fast corners, and
fails where the model reads more than 20 ps better than flat. It then holds
the model to the top's sign-off at every port, and fails where the model
reads more than 50 ps better than sign-off.

Cause of a change
-----------------

The first run, on the layout of commit 1973fef, compared the views that
the final stage wrote then, from the kit's nominal rules at every corner,
with a flat run on corner parasitics. The top's view read 0.233 ns better
for setup at the slow corner and 0.078 ns better for hold at the fast one,
both at ``tx1_data[10]``. The top's own sign-off also read the slice
through such views. Since commit 3fd47e9 both levels' final views are
written from rules scaled by 1.12 at the slow corner and 0.88 at the fast
one, as sign-off extracts them, and ``make views`` writes the hand-off set
the same way.

Final layouts
-------------

On the clean build of commit 0e78c4e, judged without an input driver (a
Liberty view lumps a pin's load, so a driven input reads up to about 60 ps
apart either way and is only reported):

.. list-table:: Worst slack at each edge, flat and from the model (ns)
   :header-rows: 1

   * - edge, direction
     - slow setup, flat / model
     - fast hold, flat / model
   * - west, ``rx`` in
     - +0.907 / +0.910
     - +0.154 / +0.152
   * - west, ``rx_ready`` out
     - +1.061 / +0.971
     - +0.395 / +0.358
   * - east, ``tx`` out
     - +0.612 / +0.523
     - +0.344 / +0.297
   * - east, ``tx_ready`` in
     - +1.072 / +1.075
     - +0.157 / +0.155
   * - south, ``trg`` in
     - +0.775 / +0.775
     - +0.117 / +0.117
   * - south, ``trg_busy`` out
     - +0.847 / +0.764
     - +0.356 / +0.317
   * - north, ``reg`` in
     - +8.277 / +8.277
     - +0.254 / +0.254
   * - north, ``reg_rdata`` out
     - +9.470 / +9.425
     - +0.270 / +0.250

Inputs agree within 3 ps, inside the 20 ps tolerance. Outputs read 20 to
100 ps worse from the model, because a Liberty view takes no credit for
the clock path that the launching register shares with the reference
register, so the model is safe at every edge. The faulty cases fail as
they must: a model made 2 ns optimistic at ``tx0_data``, a missing view,
an unmerged GDS (the slice cell empty) and an SDC copy that times
differently from its source. ``make views`` took 58 s and
``make views-compare`` 23 s on two threads. The earlier builds of commits
99ad893 and b0e6967 gave gaps of the same kind (inputs within 1 ps,
outputs 18 to 255 ps pessimistic).

Against sign-off
----------------

The comparison holds the model to flat timing on the views' own
parasitics, not to sign-off. At ``trg_bcid[8]`` the two part: flat timing
on the views, with the 4x driver, reads +0.638 ns, and the top's sign-off
+0.006 ns. About 0.19 ns of that is the reference register of the input
budget (sign-off counts from 3.504 ns, the flat run from 3.310 ns); the rest
is the path itself, where a 1x buffer drives the record's input wire across
the hub, and the views' extraction reads it faster than sign-off's. The
views are therefore not pessimistic against sign-off at this port, and the
integration notes tell the chip to count on no margin at the trigger
inputs.

The model against sign-off
--------------------------

Since the comparison above could not see the gap at ``trg_bcid[8]``,
``make views-compare`` now also sets each port's model slack against the
top's sign-off report of the functional mode at all three corners. For an
input it takes the worst sign-off path that starts at the pin, and for an
output the slack at the pin. Sign-off drives the inputs with
``sg13g2_buf_4``, so the model is read from the runs with that driver. A
missing report, an unreadable slack line or a port without a sign-off
figure fails the run. ``make views-signoff-bad`` feeds it a copy of the
slow report in which ``tx0_data`` misses setup by 1 ns, one with a slack
figure replaced by text, and no report, and each must fail on its own
fault. The first of them reads::

    FAULT setup slow at tx0_data[0]: model +1.180 reads 2.180 ns better than sign-off -1.000

On the layout of the current build the check fails, as it should. The
worst lines are::

    FAULT setup slow at trg_bcid[8]: model +0.684 reads 0.678 ns better than sign-off +0.006
    FAULT setup slow at rx2_data[54]: model +1.284 reads 0.368 ns better than sign-off +0.916
    FAULT setup slow: sign-off names no path at 45 north in ports (reg_write, reg_addr[11], reg_addr[10], reg_addr[9] and 41 more)

291 ports are beyond the tolerance for setup at one corner or more: every
timed west input, the four ``txP_ready`` pins, 21 trigger pins, and
``reg_rdata[13]`` and ``reg_rdata[25]`` at the typical and fast corners.
No port is beyond it for hold. The views were extracted with a tenth of
the kit's via resistance, and the rebuilt layout is to show how much of
the gap that explains. The after column is left open until then.

.. list-table:: Largest model minus sign-off of each edge over the three corners (ns)
   :header-rows: 1

   * - edge, direction
     - setup, layout of the current build
     - hold, layout of the current build
     - setup / hold, rebuilt layout
   * - west, ``rx`` in
     - +0.368 (``rx2_data[54]``, slow)
     - +0.006
     - not run
   * - west, ``rx_ready`` out
     - -0.112
     - -0.070
     - not run
   * - east, ``tx`` out
     - -0.025
     - -0.069
     - not run
   * - east, ``tx_ready`` in
     - +0.168 (``tx1_ready``, typical)
     - -0.033
     - not run
   * - south, ``trg`` in
     - +0.678 (``trg_bcid[8]``, slow)
     - +0.034
     - not run
   * - south, ``trg_busy`` out
     - -0.149
     - -0.118
     - not run
   * - north, ``reg`` in
     - +0.019
     - -0.014
     - not run
   * - north, ``reg_rdata`` out
     - +0.102 (``reg_rdata[25]``, fast)
     - -0.036
     - not run

Sign-off's report gives one path for each endpoint, its worst. At the
register port the worst path into the registers that capture address and
write data starts at ``reg_req``, so the report names no
path from 45 of the 46 north inputs for setup and from 38 to 42 of them for
hold. The check fails there on every layout, as it must for a port that it
cannot judge, until sign-off reports those ports. ``make views-compare``
took 54 s on one thread with the typical corner and the sign-off check
added, against 36 s before.

Not checked
-----------

The SDC copies are timed against their sources at the slow corner only.
The model is held to sign-off in the functional mode only, the mode whose
constraints the comparison runs read, and not in the ``shift`` and
``bist`` modes.
