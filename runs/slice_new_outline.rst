Slice at the new outline
========================

The outline of commit beb4157 sizes the slice at 62% standard-cell
utilization of its placeable area: 1,455.36 x 903.42 um, against
1,569.60 x 1,001.70 um before, with the same synthesized netlist (18,542
cells, 0.501 mm2 with scan flops). The strips keep their plan and heights;
the corridors beside them shrink from 181.44 to 124.32 um and the logic band
from 291 to 189 um. We took the slice through global and detailed routing
with timing before fixing the outline, on 8 threads (about 2 minutes from
the netlist to the final stage).

Placement and global routing
----------------------------

The placer stops below the cells' share of the free area, so the slice is
placed at a density of 0.68 (0.55 before). Placement met timing with ideal
clocks (worst slack +0.08 ns). Global routing of the placed slice
(``make grt-slice``) left 1,700 tracks over the derated capacity::

    Metal2          104999         39140           37.28%             0 /  8 / 1064
    Metal3          170137         92412           54.32%             3 /  0 / 48
    Metal4          210985         66734           31.63%             0 /  3 / 523
    Metal5          288218        102990           35.73%             3 /  0 / 65

Almost all of it (1,547 tracks) is vertical, in the east corridor
(x = 1,300 to 1,455 um) between y = 300 and 500 um, beside strip 3 and the
foot of the reassembly channel. The nets through those gcells are the
reassembly even macro's read data (``u_reassembly.u_store.dout_even``, 1,191
net crossings), the odd macro's read pipeline (``read_odd``, 393), the
ingress even read data (366) and the reassembly queue words (``fifo_word``,
244), next to 6,600 crossings of unnamed nets. The placer put part of the
reassembly read logic in the pocket east of the ingress odd macro, below
the back of strip 3, and its wires reach the macro pins round the strip's
east end. Detailed routing closed it: no violation after the router's
repair, as on the slice before.

Sign-off slack
--------------

The first routed slice met timing in the flow's own view, and
``signoff run --only slack`` then missed by 0.079 ns at 21 recovery
endpoints, every one from ``core_rst_n``::

    fail recovery/func/slow_1p08V_125C: -0.078695 ns (at least 0), core_rst_n to
        u_ingress.u_store.read_even[13]$_DFF_PN0_/RESET_B; 21 of 5504 endpoints miss

The reset pin sits in the middle of the inner edge and the ingress read
registers at the far south-west corner, 1.6 mm away by Manhattan distance.
The path passed 17 ``sg13g2_buf_16`` (2.28 ns), the chain that slew repair
builds and timing repair extends, and the reference of the input delay
(the registers' mean clock arrival, 1.78 ns) lay 0.16 ns after the
capture register's clock. The old slice had the same chain at 2.03 ns, with
0.13 ns to spare.

We first tried a tree of our own for the reset: the chain removed, the
5,504 sinks split by place into groups of at most eight, one buffer at the
centre of each group, five levels up to the pin. At placement, with the
same estimates, it read worse than the chain:

.. list-table::
   :header-rows: 1

   * - reset tree
     - buffers
     - recovery slack at placement (ns)
   * - chain from repair (as routed)
     - 1,274
     - +0.31
   * - groups split along x and y in turn
     - 1,171
     - -0.40
   * - groups split across the longer side, and never across an SRAM strip
     - 1,078
     - -0.32

The top levels' wires run 500 um or more unbuffered and cost 0.7 to 1.2 ns
each, which is what the chain's repeaters avoid. Repair on the tree put its
buffers back in a chain. The reset's budget was the real cause: a data port
of the slice keeps 2.55 ns, but the reset must reach every corner, while
its hop in the top is a short path from the synchronizer with no other
load. The slice now takes ``core_rst_n`` at 3.0 ns and the top 3.0 ns of
the hop (see the timing specification); the top's sign-off and the flat run
time the whole path. Recovery then passed by 0.217 ns.

The next miss was an SRAM read, by 0.003 ns at one endpoint::

    u_ingress.u_store.u_even.u_macro/A_CLK arrival 1.8117, slew 0.3024
    u_ingress.u_store.u_even.u_macro/A_DOUT[4] 5.6062

The ECO moves each SRAM's clock pins one stage up the tree, ahead of the
registers. Here both ingress data macros moved onto
``clkbuf_8_62__f_core_clk``, an ``sg13g2_buf_1`` that the tree had sized for
one leaf buffer. It then drove 35 fF of clock pins and wire with 0.28 ns of
delay and 0.30 ns of slew, and the slew also lengthened the macro's clock to
``A_DOUT`` from 5.46 to 5.61 ns. The ECO now raises such a driver to the 8x
size.

.. list-table:: Sign-off slack of the routed slice, every mode, both corners (ns)
   :header-rows: 1

   * - layout
     - setup
     - hold
     - worst path
   * - first route, reset at 3.5 ns
     - -0.079
     - +0.067
     - ``core_rst_n`` recovery at ``u_ingress.u_store.read_even[13]``
   * - reset at 3.0 ns
     - -0.003
     - +0.112
     - SRAM read, ``u_ingress.u_store.u_even`` to ``dout_even[4]``
   * - SRAM clock drivers raised
     - +0.061
     - +0.112
     - SRAM read
   * - rail stacks widened at the hot spots (commit 99ad893)
     - +0.051
     - +0.087
     - SRAM read

The last row is the layout that was signed off (runs: Sign-off run of the
routed slice). Its global route has 3,330 tracks over the derated capacity
with the widened stacks, against 2,154 without, and detailed routing again
ends with no violation. The routed cells fill 74.2% of the placeable area.

Clean build
-----------

A clean-clone CI run of commit 2dd2fd9 built another slice than the one
above: 23,278 placed cells against 23,257, a mean clock latency of 1.382 ns
against 1.768 ns, and the top on it then missed setup by 0.021 ns. The
stock flow is told that its synthesis results are old, so in our build
folder it had kept the flattened constraints that it first derived from
them, from before the reset budget changed; the floorplan and placement
stages of every layout above read the reset at 3.5 ns, and only the stages
from the clock tree on read the constraints of their commit. Since commit
0e78c4e the derived results are removed whenever the netlist or a
constraint file changes, and a clean local build equals the CI build at
every stage up to routing. The rows above stand for those builds; the
signed-off slice is the clean build of commit 0e78c4e.

.. list-table:: Clean build of commit 0e78c4e
   :header-rows: 1

   * - figure
     - value
   * - standard cells over the placeable area, placed and routed
     - 66.4%, 74.3% (with the SRAMs, 81.5% of the outline)
   * - global route after repair, tracks over the derated capacity
     - 3,549; no violation after detailed routing
   * - sign-off slack, every mode, both corners
     - setup +0.173 ns, hold +0.067 ns
   * - mean clock latency at the slow corner, flop spread
     - 1.382 ns, 0.414 ns

The clean slice's tree spreads its flops by 0.414 ns at the slow corner,
over the slice's own budget of 0.3 ns in the timing specification; the
flat skew across both levels stays inside the limit (runs: Flat clock
insertion delay and skew). The tree was not rebuilt for it.

Not checked
-----------

Detailed routing of a slice at 0.62 placement density or with narrower
corridors was not run, so the margin of this plan against the 1,700 tracks
is not known. The reset tree was judged at placement only.
