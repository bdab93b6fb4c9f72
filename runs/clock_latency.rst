Flat clock insertion delay and skew
===================================

The specification (Timing, Clock insertion delay and skew) limits
``core_clk`` to 5.1 ns from its pin at the south-west corner to any flop
or macro clock pin, and to 0.7 ns of skew, both measured flat across the
levels. Neither level can see that alone:
sign-off counts only a level's own registers, and the top times the slices
by their Liberty view. ``make clock-latency`` links ``evb_top`` with its
four slices from the netlists and parasitics that ``make flat-views``
writes, and reads the arrival of the clock at every sink, in one session
for each of the slow, typical and fast corners on two threads.

How it is run
-------------

A sink is every clock pin of a cell that Liberty gives a register clock:
the flops, and ``A_CLK`` and ``A_BIST_CLK`` of the 25 SRAMs (the wrappers
tie the two together). Clock gates are tree cells, not sinks. The
functional SDC is read with its 5% derates and every clock propagated, so
the late figure is the arrival with the late derate and the early one with
the early derate. Skew is the spread of the late arrivals over all sinks
of a clock, or of the early ones where that is larger. The run fails on
``core_clk`` above either limit. ``reg_clk`` is reported only.

The run also fails when it cannot time a sink: a clock pin that is
unconnected, has no arrival or sees an ideal clock, a tree that inverts
the clock, a clock net without parasitics, or a missing SPEF. A sink whose
path from the port holds no top-level cell hangs on the port's own net,
which is the state of a top without a tree, and that fails too.

The SDC sets no ``set_max_transition -clock_path`` today, so the slew at
the tree pins is reported and not held to a limit. The script takes such
a limit from the constraints as the timer holds them once one is added.

.. code-block:: text

   make clock-latency FLAT_STAGE_evb=cts FLAT_DIR=build/clock/views FLAT_CPUS=11-12 CLOCK_CPUS=11-12

``FLAT_DIR`` keeps these views apart from those of the flat timing run.
Each corner leaves ``summary.txt`` and the per-sink table ``sinks.csv`` in
``build/clock/CORNER``.

.. list-table:: What was read
   :header-rows: 1

   * - level
     - stage
     - parasitics
   * - slice
     - final (``build/slice/final``)
     - extracted with the platform's rules
   * - top
     - cts (``build/evb/cts``, the tree of commit 68e2b42)
     - placement estimates

Results
-------

The top's tree meets both limits at every corner. Each corner times
25,937 sinks of ``core_clk``: 25,887 flops (3,871 in the top, 22,016 in
the slices) and 50 SRAM clock pins (2 in the top, 48 in the slices).

.. list-table:: ``core_clk`` at the sinks (ns)
   :header-rows: 1

   * - corner
     - late min / mean / max
     - early min / mean / max
     - skew, late (early)
     - skew, flops only
     - worst tree slew
   * - slow
     - 3.187 / 3.418 / 3.670
     - 2.883 / 3.092 / 3.320
     - 0.483 (0.437)
     - 0.407
     - 0.949
   * - typical
     - 2.234 / 2.403 / 2.613
     - 2.021 / 2.174 / 2.364
     - 0.379 (0.343)
     - 0.317
     - 0.865
   * - fast
     - 1.670 / 1.809 / 1.998
     - 1.511 / 1.637 / 1.808
     - 0.327 (0.296)
     - 0.287
     - 0.822

The latest sinks are the shifter's output registers in the hub and the
earliest are the slices' SRAM clock pins, which the slice's own tree
advances on purpose::

    core_clk latest   3.670 / 3.320  u_shifter.destination_word[105]$_DFF_PP0_/CLK
    core_clk latest   3.670 / 3.320  u_shifter.destination_word[116]$_DFF_PP0_/CLK
    core_clk earliest 3.187 / 2.883  u_slice0/u_reassembly.u_store.u_check.u_macro/A_CLK
    core_clk earliest 3.194 / 2.890  u_slice0/u_ingress.u_store.u_check.u_macro/A_CLK

The worst slew of the tree is at the input of the trunk's first buffer
(``core_clk_trunk_0/A``), on the net from the port. The worst slew in
``reg_clk``'s tree is 0.107 ns at the slow corner.

The timer's own worst path skew is larger (1.397 ns for setup at the slow
corner), but it is a clock-gate check from ``u_core_reset.sync_stage2`` to
the gate ``u_monitor.u_read_gate.u_gate``, whose clock pin sits in the
middle of the tree, so it is no spread between sinks.

Levels
------

The top's part is the arrival at the top's driver of each slice's clock
pin, and the slice's part runs from there to the sink. At the slow corner
both insertion delays stay inside their budgets from the specification
(2.3 ns to a slice pin, 2.8 ns inside), and the hub's flops (3.421 to
3.670 ns) lie within 0.29 ns of a slice pin plus the slice's mean, against
0.4 ns. The slice's flops spread by 0.263 ns, inside its 0.3 ns. With its
SRAM clock pins the slice spreads by 0.357 ns, so the SRAMs are advanced
by more than the slice's share allows, though the flat limit is met.

.. list-table:: Split between the levels, ``core_clk`` late (ns)
   :header-rows: 1

   * - corner
     - top, to the four slice pins
     - slice, flops (mean)
     - slice, flop spread
     - slice, SRAM clock pins
   * - slow
     - 1.949 to 1.973
     - 1.314 to 1.595 (1.431 to 1.449)
     - 0.263
     - 1.238 to 1.436
   * - typical
     - 1.437 to 1.470
     - 0.860 to 1.026 (0.923 to 0.945)
     - 0.144
     - 0.797 to 0.932
   * - fast
     - 1.138 to 1.177
     - 0.573 to 0.694 (0.625 to 0.647)
     - 0.099
     - 0.532 to 0.638

Sign-off of the routed slice reads a mean latency of 1.495 ns and a skew of
0.243 ns at the slow corner. The flat run's 1.431 to 1.449 ns is lower
because ``make flat-views`` extracts the slice once with the nominal rules,
where sign-off's slow corner uses the maximum ones. Read with sign-off's
slow SPEF of the slice instead, the slice's part is 1.516 to 1.536 ns with
a flop spread of 0.256 ns, which puts the slices later and closer to the
hub's registers, and the flat skew falls to 0.393 ns. The maximum stays
3.670 ns, since it is set by the top, whose parasitics are estimates.

Before and after the top's tree of commit 68e2b42
-------------------------------------------------

An earlier build of the top's tree left the monitor's counters in the hub
1.5 ns after the slices' SRAMs. The tree of commit 68e2b42 balances the
hub to the slices.

.. list-table:: ``core_clk`` at the slow corner (ns)
   :header-rows: 1

   * - top tree
     - late max
     - skew
     - latest sink
     - result
   * - earlier build
     - 4.783
     - 1.524
     - ``u_monitor.other_read[26]``
     - fails on skew
   * - commit 68e2b42
     - 3.670
     - 0.483
     - ``u_shifter.destination_word[105]``
     - passes

``reg_clk``
-----------

The 119 flops of the register port have their own small tree in the hub.

.. list-table:: ``reg_clk`` late (ns)
   :header-rows: 1

   * - corner
     - insertion
     - skew
   * - slow
     - 0.826 to 0.830
     - 0.003
   * - typical
     - 0.570 to 0.573
     - 0.003
   * - fast
     - 0.422 to 0.425
     - 0.002

Placed top
----------

With the top's placed stage (``FLAT_STAGE_evb=place``) the clock port
drives the four slice pins and most of the hub's registers with no buffer,
and every corner fails on that, for example at the slow one::

    FAULT no clock tree at the top (place stage): 23688 clock pins are reached from their clock port through no top-level cell, first u_bist_ctrl.address[0]$_DFFE_PP0P_/CLK
    MISS core_clk insertion 50.648 ns above 5.1 ns at u_monitor.counter_read[121]$_DFF_PP0_/CLK (net _00658_)

The figures of that run (insertion up to 50 ns) only show the unbuffered
net. The rest of the hub's registers sit behind its clock gates, which
count as top cells.

Layout of commit 1973fef
------------------------

``make clock-latency`` on the final stage of both levels of commit 1973fef,
whose top builds its gated trees without a non-default rule and times
``bist_mode`` again:

.. list-table:: ``core_clk`` at the sinks, final layouts of commit 1973fef (ns)
   :header-rows: 1

   * - corner
     - late min / mean / max
     - early min / mean / max
     - skew, late (early)
   * - slow
     - 2.848 / 3.121 / 3.292
     - 2.576 / 2.824 / 2.978
     - 0.444 (0.402)
   * - typical
     - 1.835 / 2.025 / 2.133
     - 1.660 / 1.832 / 1.930
     - 0.298 (0.270)
   * - fast
     - 1.254 / 1.399 / 1.514
     - 1.135 / 1.265 / 1.370
     - 0.260 (0.235)

``reg_clk`` ends at 0.801 ns mean at the slow corner with 12 ps of skew.
Insertion delay stays 1.8 ns under its limit of 5.1 ns and skew 0.26 ns
under 0.7 ns. The skew is 0.05 ns more than on the layout of commit
6bedebc (0.394 ns). The ECO's clock step put three buffers at each slice's
clock pin this time, against two there; the cause of the extra skew was
not traced. The faulty case still fails (6.167 ns at a slice
register).

Layout at the new outline
-------------------------

The first top at the new outline (commit 99ad893) failed the skew limit at
the slow corner: 0.785 ns, insertion 3.061 to 3.846 ns, with the slices'
context registers latest and the record SRAM earliest. The slices' own
spread was 0.227 ns, so the gap lay between the levels. The ECO's clock step
had put six buffers (its limit) at each slice clock pin::

    [INFO FLW-0971] hub registers' mean clock arrival 3.409 ns
    [INFO FLW-0972] u_slice0 clock pin 1.423 ns to 2.038 ns with 6 buffers, registers at about 3.448 ns

The step aims at the hub's mean arrival with the slice pin's arrival plus a
fixed slice latency of 1.41 ns, the figure of an early slice. The slice at
the new outline has a mean of 1.768 ns at the slow corner on its own
extraction (1.711 ns in the flat run), so each slice came out 0.34 ns late.
The step now reads the mean from the routed slice
(``build/slice/final/clock_latency.txt``, commit b0e6967), and puts two
buffers at each pin.

.. list-table:: ``core_clk`` at the sinks, final layouts of commit b0e6967 (ns)
   :header-rows: 1

   * - corner
     - late min / mean / max
     - early min / mean / max
     - skew, late (early)
   * - slow
     - 3.061 / 3.292 / 3.436
     - 2.770 / 2.979 / 3.109
     - 0.375 (0.339)
   * - typical
     - 1.981 / 2.124 / 2.219
     - 1.792 / 1.921 / 2.007
     - 0.238 (0.215)
   * - fast
     - 1.358 / 1.458 / 1.526
     - 1.229 / 1.319 / 1.381
     - 0.168 (0.152)

What sets the skew at the slow corner: the earliest pins are the record
SRAM's clock pins (3.061 ns) and the slices' SRAM clock pins (3.072 ns),
which the trees lead on purpose for their read paths. The latest are slice
1's context stamp registers (3.436 ns), at the end of the slice's own
0.227 ns spread. Between them, the hub's registers (mean 3.409 ns) and the
slices' registers (about 3.41 ns) now sit together. The slices' flops spread
by 0.227 ns against their budget of 0.3 ns. ``reg_clk`` ends at 0.797 ns
mean with 19 ps of skew.

The same fixed latency also explains the rise from 0.394 to 0.444 ns
between the two last layouts of the first pass, though that layout was not
rerun: the slice's mean then moved to about 1.50 ns (sign-off) and the step
put three buffers at each pin instead of two, a step of about 0.1 ns. The
faulty case still fails (6.930 ns at a slice register).

Final layout, clean build
-------------------------

The layouts above were built in a folder whose floorplan and placement
read older constraints (runs: Slice at the new outline, Clean build). The
clean build of commit 0e78c4e has another slice: a mean latency of
1.382 ns at the slow corner on its own extraction, with its flops spread
by 0.414 ns. The ECO's clock step read that mean and put three or four
buffers at each slice pin.

.. list-table:: ``core_clk`` at the sinks, final layouts of commit 0e78c4e (ns)
   :header-rows: 1

   * - corner
     - late min / mean / max
     - early min / mean / max
     - skew, late (early)
   * - slow
     - 2.822 / 3.189 / 3.425
     - 2.554 / 2.885 / 3.099
     - 0.603 (0.545)
   * - typical
     - 1.838 / 2.062 / 2.224
     - 1.663 / 1.866 / 2.012
     - 0.386 (0.349)
   * - fast
     - 1.284 / 1.425 / 1.558
     - 1.162 / 1.290 / 1.410
     - 0.274 (0.248)

The earliest pins are the record SRAM's clock pins (2.822 ns at the slow
corner) and the slices' SRAM clock pins (from 2.938 ns), which the trees
lead on purpose; the latest are reassembly read registers of the slices
(3.425 ns at ``u_slice2/u_reassembly.u_store.dout_odd[5]``). The skew
meets the limit of 0.7 ns, but the slices' own spread of 0.414 ns is over
their budget of 0.3 ns in the timing specification, and sets most of it.
``reg_clk`` ends at 0.813 ns mean with 8 ps of skew.

Faulty case
-----------

``make clock-latency-bad`` copies the slice's SPEF, raises every
resistance of the leaf net ``clknet_leaf_161_core_clk`` 100,000 times
(20,000 until the clean build, whose slice left that net's flops under the
insertion limit at 20,000)
(``tests/cases/clock_bad``), runs the slow corner on it, and requires the
run to fail with the insertion miss on that net. The SPEF serves all four
copies, so in each slice the flops on that net arrive far past the limit;
on the final layout::

    MISS core_clk insertion 11.138 ns above 5.1 ns at u_slice2/u_ingress.u_store.dout_odd[20]$_DFF_PN0_/CLK (net u_slice2/clknet_leaf_161_core_clk)

Run time
--------

Writing the views took about 5 s and the three corners 31 s together, on
two threads.

What was not checked
--------------------

- Every corner reads the same parasitics: the slice's nominal extraction
  and the top's placement estimates. The slow corner reads about 0.08 ns
  early in the slice (see Levels), and the top's trunk is not yet routed.
- Skew is taken within one analysis, late against late and early against
  early. A launch taken late against a capture taken early would add up to
  the whole gap between the two (0.33 ns on the mean at the slow corner),
  less the common part of the two paths, which no run removes here.
- Clock-path slew has no limit in the SDC, so it is reported and not
  checked.
- Only the functional SDC is read. The other modes hold different test
  inputs but reach the sinks through the same tree.
- Coupling capacitance is grounded, so crosstalk on clock nets is not seen.
- The SRAMs' internal clock latency from their Liberty is not added.
- Every sink is taken at its rising edge. There are no falling-edge
  registers, and the run fails if one appears.
