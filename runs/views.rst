Hand-off views and the timing model against flat timing
=======================================================

``make views`` writes the set that chip integration takes for each level
into ``build/views/LEVEL``: the merged GDS, the abstract LEF, the netlist
without fill cells, SPEF and Liberty at the slow, typical and fast corners
(each corner extracted with its own rules and characterized in a session
with only that corner loaded), and a stand-alone SDC of each mode, with a
manifest of checksums. ``make views-compare`` then times a few ports of
every edge with the top's Liberty model in place of the top, and flat with
both netlists and their SPEF, at the slow and fast corners, and fails where
the model reads more than 20 ps better than flat.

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

Not checked
-----------

The typical corner is written but not compared, and the SDC copies are
timed against their sources at the slow corner only.
