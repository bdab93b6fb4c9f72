Integration notes
=================

Europa-EVB is delivered as one hard block, ``evb_top``, with its four port
slices already inside. This page lists what chip integration needs to place
it, feed it and time it. Pins and registers are in the interface description,
and the sizes behind the numbers here are derived in the specification's
physical and timing sections.

Placement in the chip
---------------------

The block is a rectangle, long side east-west, with its link receivers to the
west, the serializer groups to the east and the timing block to the south.
The outline in the current build is 3,199.68 x 2,453.22 um (7.85 mm2), which
is over the specification's 7 mm2 (see the README's open items). The block
uses every layer up to TopMetal1. TopMetal2 over the block is the chip's,
except where the supply taps land.

.. list-table::
   :header-rows: 1

   * - edge
     - what lands there
   * - west
     - ``rx0_*`` to ``rx3_*``, in the band of the hub
   * - east
     - ``tx0_*`` to ``tx3_*``, in the band of the hub
   * - south
     - ``trg_*`` at the central channel; ``core_clk`` and ``core_rst_n`` at
       the west corner
   * - north
     - ``reg_*`` at the central channel; test pins at both ends

Supply
------

The chip feeds each rail through six taps from TopMetal2, three on the north
edge and three on the south, VDD and VSS side by side at x = W/6, W/2 and
5W/6. They land on the block's TopMetal1 bars, which are its supply pins. The
exact feed points are listed in the specification (Power grid). The drop
budget inside the block is 2% (24 mV) at 1.25 times power-virus power,
measured from those taps.

Clocks and resets
-----------------

``core_clk`` (160 MHz) comes from the clock generator at the south-west
corner and ``reg_clk`` (40 MHz) from the register master on the north side.
The two are asynchronous. Insertion delay inside the block is at most 5.1 ns
from the ``core_clk`` pin to any flop or macro pin. Both resets may be
asserted at any time, alone or together, and must last at least the lengths
that the specification gives (Resets).

Test
----

Scan shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode``
high. Memory BIST is entered by holding ``bist_mode`` high through a core
reset, and left only through another core reset with ``bist_mode`` low. The
result is on ``bist_done`` and ``bist_fail`` and in ``BIST_RESULT``.

Hand-off views
--------------

``make final-evb`` writes the block's hand-off views into
``build/evb/final``. Each timing view is written in a session of its own,
with only its corner's libraries loaded, from constraints without input
drivers (the chip's own buffer drives each pin).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, with the slices and SRAMs merged
     - ``evb_top.gds``
   * - abstract, supply bars as the pins of VDD and VSS
     - ``evb_top.lef``
   * - timing, slow, typical and fast corners
     - ``evb_top_slow.lib``, ``evb_top_typ.lib``, ``evb_top_fast.lib``
   * - netlist, with the slices as instances of ``evb_slice``
     - ``evb_top.v``, and ``build/slice/final/evb_slice.v``
   * - parasitics of the top, by corner
     - ``evb_top_slow.spef``, ``evb_top_typ.spef``, ``evb_top_fast.spef``
   * - routed database
     - ``evb_top.def``, ``evb_top.odb``
   * - constraints by mode
     - ``constraints/evb_func.sdc``, ``evb_shift.sdc``, ``evb_bist.sdc``

The parasitics come from the kit's nominal extraction rules. The slice's
abstract, views and GDS in ``build/slice/final`` are what the top reads,
and the chip needs them only for a flat run of its own.
