Clock tree of the slice
=======================

The slice's tree starts at the ``core_clk`` pin in the middle of the north
edge and reaches 5,516 sinks behind 855 clock gates: the 5,504 flops and
the two clock pins of each of the six SRAMs, which hang on the same tree as
the registers. Leaf clusters hold at most 8 pins, since Liberty's fanout
limit of 8 binds the clock too. The tree builder was asked for 0.1 ns of
skew and at most 0.15 ns of slew at the register clock pins at the slow
corner. After the tree the constraints are read again, so that the port
budgets count from the mean clock arrival at the registers, and setup and
hold are repaired at both corners (hold with 0.1 ns in hand for the SRAM
inputs), followed by detailed placement. The stage takes 20 s on 8 threads.

The figures below are those of the final layout unless a row says
otherwise. The first layout differed only in the row over strip 3 (see
Sign-off run of the routed slice).

Tree on placement estimates
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
   * - tree cells
     - 1,371 buffers, 8 levels
   * - insertion delay, slow corner
     - 1.23 to 1.39 ns (budget 2.8 ns)
   * - skew, slow corner, tree alone
     - 0.166 ns (budget 0.3 ns)
   * - worst slew at a register clock pin, slow corner
     - 0.085 ns
   * - setup, slow corner
     - WNS -0.023 ns, TNS -0.061 ns, 6 endpoints
   * - hold, both corners
     - met, after 949 hold buffers

The setup misses are SRAM reads. In the first layout, for example,
``u_reassembly.u_store.u_odd`` was clocked at 1.67 ns and its capture
register ``dout_odd[9]`` at 1.56 ns, so the 5.48 ns read had 0.11 ns less
than a balanced tree would give it::

    u_reassembly.u_store.u_odd.u_macro/A_CLK        1.671
    u_reassembly.u_store.u_odd.u_macro/A_DOUT[9]    5.479   7.150
    u_reassembly.u_store.dout_odd[9]/D                      7.332
    clock at dout_odd[9]/CLK                        1.558   7.808
    library setup time                             -0.339   slack -0.031

Tree on the global routes
-------------------------

The builder prices each clock net as a straight wire. Metal5 is the only
signal layer over an SRAM and it runs east to west, so no signal crosses a
strip from north to south. In the first layout a clock net drawn across
strips 2 and 3, from (665, 461) um in the reassembly channel to a buffer at
(717, 162) um in the ingress channel, was routed round the strip through the
east corridor, about 1.5 mm instead of 0.3 mm, with a slew of 0.51 ns at the
next buffer. On the global routes that tree spread by 0.52 ns, and the SRAM
reads missed by 0.16 ns.

The tree is now evened out on the global routes before the last timing
repair of that stage (the router's own command, in its global-route hook;
see the tools' README). The SRAMs are still clocked about as late as their
capture registers, so the ECO on the routed slice moves each SRAM's clock
pins one stage up the tree (see Routing of the slice).

.. list-table::
   :header-rows: 1

   * - layout, stage
     - tree skew, slow (ns)
     - setup WNS / TNS, slow (ns)
     - hold, both corners
   * - first, tree on placement estimates
     - 0.145
     - -0.031 / -0.036
     - met
   * - first, global routes, tree as built
     - 0.524
     - -0.160 / -1.03
     - met
   * - first, global routes, tree evened out
     - 0.265
     - -0.090 / -1.32
     - met
   * - final, tree on placement estimates
     - 0.166
     - -0.023 / -0.061
     - met
   * - final, global routes, tree as built
     - 0.324
     - 
     - 
   * - final, global routes, tree evened out
     - 0.272
     - -0.023 / -0.067
     - met

Routed tree
-----------

On the final layout, extracted and without derates, the rising clock
reaches the registers and SRAMs as follows. The SRAMs lead the mean register
by 0.15 to 0.18 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ns)
     - spread (ns)
     - mean (ns)
     - SRAM clock pins (ns)
   * - slow
     - 1.299 to 1.549
     - 0.250
     - 1.410
     - 1.227 to 1.262
   * - typical
     - 0.841 to 0.978
     - 0.137
     - 0.901
     - 0.781 to 0.816
   * - fast
     - 0.552 to 0.647
     - 0.095
     - 0.602
     - 0.514 to 0.551

Insertion delay is 1.55 ns at most against the slice's budget of 2.8 ns,
and the registers' spread of 0.25 ns is inside its 0.3 ns. The slowest edge
at a register clock pin is 0.104 ns at the slow corner and 0.069 ns at the
typical one. Sign-off reads a mean latency of 1.495 ns, a skew of 0.243 ns
and 0.127 ns between the port registers.

Not met
-------

The ECO's move of the SRAM clock pins spoils the edge at two of them. At the
slow corner ``u_reassembly.u_store.u_check`` sees 0.221 ns and
``u_ingress.u_store.u_odd`` 0.164 ns, against the 0.15 ns that the tree was
built to; at the typical corner the first is 0.154 ns, the second 0.107 ns.
The reassembly check SRAM's pins face the reassembly channel, but the net
above its leaf buffer is driven from the ingress channel, so its clock now
runs round strip 2. Sign-off's clock check passed, so it does not count the
SRAM pins, and the SRAMs' own slew limit is far above these edges.

We tried a second form of the move: where the net above the leaf buffer had
room, the leaf buffer itself was fed one stage higher and stayed beside the
SRAM, and otherwise the driver of the upper net was sized up to
``sg13g2_buf_8``. Every clock pin then had 0.104 ns or less at the slow
corner, but the ingress ECC paths (``dout_even`` to ``read_even``) missed
setup by 0.082 ns at sign-off on 5 endpoints after the ECO's repair, so that
layout was not kept. The routing round the strips, which the tree builder
does not see, costs most of the skew too. A tree drawn by region, with a
trunk down each corridor into the two channels and the logic band fed from
the pin, would avoid both and has not been tried. Flat insertion delay and
skew across both levels are left to the top.

Spread at release 1.0 and 1.1
------------------------------

On release 1.0 the slices' own flops spread by 0.414 ns at the slow corner
on the nominal extraction, over the 0.3 ns that the timing specification
then gave the slice, and 0.471 ns on the slow corner's own extraction. We
traced it on the routed slice of this release's first build, whose spread
was 0.467 ns:

- The tree builder balances to 154 ps on estimates that run straight over
  the SRAM strips (``CTS-0901``: latency 1,171 to 1,326 ps). On the global
  routes, which go round the strips through the corridors, the same tree
  reads 588 ps, and the repair there brings it to 483 ps in two rounds; the
  third was undone, since it cost 42 ps of setup.
- The latest registers are those that take the SRAMs' read data beside the
  strips: of the 60 latest in ``u_slice0``, 36 are ``read_even``,
  ``dout_odd`` and ``dout_even`` of the ingress store and 4 ``dout_odd`` of
  the reassembly store, on leaf nets fed through 1x and 2x buffers at the
  strips' ends. The earliest are the emitter's staging registers behind a
  clock gate.
- The SRAM clock pins, which the ECO moves one stage up the tree, come
  before the earliest flop by 0.04 ns at most, so they widen the spread
  only that much.

Two repairs were tried on the routed slice of this release's first build,
in its ECO. ``repair_clock_tree`` on the routed wires, held to 0.25 ns and
judged by skew, made the tree's skew worse (444 to 599 ps, derates
included) and was undone. The repair on the global routes with no skew
spent on purpose (``-useful_skew 0``) gave the same tree to the last
buffer. A tree drawn by region, with trunks down the corridors, is still
untried.

The timing specification therefore re-derives the budget from the flat
limit (Clock insertion delay and skew): 0.55 ns inside the slice, SRAM
clock pins included, and 0.15 ns for the top, whose share is the slice
pins against each other and the hub's registers and the record SRAM
against the slices' range.

.. list-table:: Slice spread and flat skew of ``core_clk``, each corner's extraction (ns)
   :header-rows: 1

   * - layout
     - slice flops, slow / typical / fast
     - with SRAM clock pins, slow
     - flat skew, slow / typical / fast
   * - release 1.0
     - 0.471 / 0.322 / 0.235
     - 0.511
     - 0.634 / 0.415 / 0.288
   * - release 1.1
     - 0.494 / 0.335 / 0.243
     - 0.534
     - 0.585 / 0.398 / 0.295

The slice of release 1.1 spreads 23 ps more than that of release 1.0, and
the flat skew is 49 ps less; neither change was traced. Both levels are
inside the re-derived budgets, the slice by 16 ps at the slow corner.
