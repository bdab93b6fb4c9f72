Routing of the slice
====================

The slice goes from its clock tree to GDS in four stages, each started from
the database that the stage before it saved under ``build/slice/STAGE``:
global route (``groute-slice``), detailed route with fill (``route-slice``),
an ECO on the routed database (``eco-slice``), and the final stage
(``final-slice``), which writes the DEF, GDS and netlist that sign-off reads
and the abstract and three timing views for the top. Signals use Metal2 to
Metal5, with Metal1 for pin access only; TopMetal1 holds nothing but the
supply straps. Fill is plain filler, without decap cells. On 8 threads the
stages take 16, 6, 19 and 14 s, and the views 18 s. With placement (39 s) and
the clock tree (20 s), the slice goes from its netlist to its views in 2.2
minutes.

Global route
------------

After the first route the tree is evened out on the routes (see Clock tree
of the slice), setup and hold are repaired once more, and antenna diodes go
in with 30% margin on the kit's ratios (17 diodes). About 300 gcell edges
then ask for more than the derated capacity that the router plans with
(Metal2 0.5, Metal3 0.35, Metal4 and Metal5 0.15), but every one still has
free tracks, and no part of the slice is over 100% of what detailed routing
can fill. The tightest spot is (202, 130) um, in the ingress channel at the
west end of the ingress even SRAM. Setup at global route was -0.023 ns
(5 endpoints, TNS -0.067 ns), hold was met at both corners, so detailed
routing was started.

Detailed route
--------------

The router converged in 7 passes, from 1,188 markers to none, in 4 s. The
antenna check after routing found 106 nets over the kit's ratios; 79 took a
jumper to a higher layer and 27 a diode, and one more diode cleared the last
one. The routed slice has 2.38 m of signal wire and 217,851 vias.

ECO on the routed database
--------------------------

Timed on extracted wires, the first routed layout missed setup far more than
global routing had foretold. Sign-off read -0.514 ns at the slow corner on
66 endpoints, against -0.200 ns in the flow's own extraction::

    fail setup/func/slow_1p08V_125C: -0.51434 ns (at least 0),
      u_ingress.u_store.dout_odd[44]$_DFF_PN0_/Q to u_ingress.u_store.read_odd[48]$_DFF_PN0_/D;
      66 of 12951 endpoints miss, by 4.696 ns in all
    fail capacitance/func/slow_1p08V_125C: 2 pins over;
      worst rebuffer7397/X 306 fF (at most 300), rebuffer3316/X 302.8 fF (at most 300)

Two causes showed in the paths. First, repair buffers placed during
placement against cells across a strip had been legalized into the wrong
channel: a buffer for the ingress ECC decoder stood at (534, 461) um in the
reassembly channel and drove a gate at (767, 208) um in the ingress
channel, so its net ran round strips 2 and 3 with 0.38 pF and a 0.99 ns
edge. The capture register of ``dout_odd[44]`` drove 0.37 pF for the same
reason. These slow edges also cost the register behind them up to 0.3 ns
more setup time. Second, the SRAM reads (clock to ``A_DOUT`` in 5.48 ns,
then a register) kept missing by up to 0.09 ns, because each SRAM was
clocked as late as its capture registers.

The ECO (``tools/eco_repair.tcl`` with ``flow/sram_clocks.tcl``) therefore
works on extracted wires at both corners. It buffers every net whose edge is
over 0.6 ns (1,594 nets, 1,087 buffers) with 20% of the load limits in hand,
routes them, and moves each SRAM's two clock pins from its leaf buffer to
the net above it, which clocks the SRAMs 0.15 to 0.18 ns ahead of the mean
register. Then rounds of setup and hold repair, routing and extraction aim
at 0.3 ns of setup, because sign-off reads wires about 11% slower at the
slow corner, and at 0.1 ns of hold, which the SRAM inputs need at the fast
corner. Fill is laid again at the end. The router's markers after the ECO
are 0, and the antenna check is clean.

.. list-table::
   :header-rows: 1

   * - layout and ECO
     - setup WNS, slow (ns)
     - endpoints missing setup
     - TNS (ns)
     - hold WNS (ns)
     - limits
   * - first layout, no ECO
     - -0.514
     - 66
     - -4.70
     - +0.072
     - 2 pins over 300 fF
   * - first, SRAM clocks and setup repair
     - -0.104
     - 3
     - -0.26
     - +0.099
     - met
   * - first, also nets over 0.6 ns buffered
     - +0.042
     - 0
     - 0
     - +0.079
     - met
   * - final layout, hold repaired to 0.05 ns
     - +0.041
     - 0
     - 0
     - -0.029 (``A_ADDR[0]`` of the reassembly check SRAM, fast corner)
     - met
   * - final layout, hold repaired to 0.1 ns
     - +0.035
     - 0
     - 0
     - +0.018
     - met

All figures in the table are sign-off's (slack and electrical checks alone),
in every mode at both corners. The flow's own extraction reads the final
layout at +0.09 ns of setup and +0.14 ns of hold. The ECO adds 1,769 cells:
the slice has 27,897 cells of 0.592 mm2 besides its SRAMs, against 26,128
cells of 0.575 mm2 after detailed routing.

Not checked
-----------

The ECO buffers against a slew of 0.6 ns, which no constraint asks for. It
is set in the ECO session alone and is not in the committed constraints. The
real fix lies in placement: repair buffers that are legalized into the
other channel of a strip, and logic placed against cells across a strip,
should not happen, and a placement that knows the strips block north-south
routing would make most of the ECO unnecessary. That was not tried.
