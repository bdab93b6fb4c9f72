Flat timing of the routed levels
================================

``make flat-timing`` on the final stage of both levels, as built from
commit 1973fef: the routed slice's netlist and parasitics read once for each of
``u_slice0`` to ``u_slice3``, the routed top's netlist and parasitics, the top's
SDC of each mode, propagated clocks. The run is described in Flat timing
of the placed levels; nothing in the script changed since. It took 24 s
for the six sessions on four threads, with the views written beforehand.

Every mode and corner passes, with no endpoint unconstrained here that
its own level constrains.

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - boundary setup
     - boundary hold
     - hops setup
     - hops hold
   * - func
     - slow
     - +0.121
     - +0.281
     - +0.419
     - +0.463
     - +2.616
     - +1.024
   * - func
     - fast
     - +1.719
     - +0.113
     - +2.073
     - +0.157
     - +4.652
     - +0.387
   * - shift
     - slow
     - +24.294
     - +0.281
     - +28.079
     - +0.463
     - +36.366
     - +1.024
   * - shift
     - fast
     - +26.103
     - +0.113
     - +30.269
     - +0.157
     - +38.402
     - +0.387
   * - bist
     - slow
     - +0.121
     - +0.281
     - +0.419
     - +0.463
     - +2.616
     - +1.024
   * - bist
     - fast
     - +1.719
     - +0.113
     - +2.073
     - +0.157
     - +4.652
     - +0.387

The worst setup path of the whole block at the slow corner is an SRAM
read inside a slice (``u_slice0/u_reassembly.u_store.u_even.u_macro`` to
``dout_even[53]``, +0.121 ns), the same kind of path that binds the slice
alone. Flat timing extracts each level's routed database with the
platform's rules at their nominal capacitance, while sign-off takes the rules'
capacitance times 1.12 at the slow corner; the slice alone reads +0.080 ns
at sign-off, so the flat figures are the nominal-wire view and not a
substitute for sign-off's.

Worst paths across the slice boundary
-------------------------------------

At the slow corner, setup across the boundary is bound by the egress
outputs, from the emitter's output register to ``tx1_data[30]``
(+0.419 ns), and hold by the ingress inputs, ``rx0_data[41]`` to
``u_slice0/u_parser.link_data[41]`` (+0.463 ns; +0.157 ns at the fast
corner). Both are port paths with the budgets of the Timing
specification.

Worst shifter hops
------------------

The shifter's hops all have more than 2.6 ns of setup slack at the slow
corner and 0.38 ns of hold at the fast one. The worst of each kind, slow
corner:

.. list-table:: Worst hop of each kind, slow corner (ns)
   :header-rows: 1

   * - slice and bus
     - setup
     - hold
     - path
   * - u_slice2 credit_in
     - +2.616
     - +1.270
     - ``u_shifter.credit_in[69]`` to ``u_slice2/u_slot_tx.credit[5]``
   * - u_slice2 shf_in_word
     - +2.640
     - +1.362
     - ``u_shifter.destination_word[199]`` to ``u_slice2/u_contexts.in_word[55]``
   * - u_slice0 credit_out
     - +2.645
     - +1.575
     - ``u_slice0/u_reassembly.credit[30]`` to ``u_shifter.credit_in[102]``
   * - u_slice1 shf_out_word
     - +2.736
     - +1.169
     - ``u_slice1/u_slot_tx.shf_out_word[40]`` to ``u_shifter.input_word[112]``

The full lists are ``build/flat/MODE_CORNER/boundary.txt`` and
``hops.txt``.

Layouts at the new outline
--------------------------

``make flat-timing`` on the final stage of both levels of the clean build of
commit 0e78c4e (slice at 1,455.36 x 903.42 um with the widened rail stacks,
top with its clock ECO on the slice's measured latency and buffers at the
register port's inputs), 52 s on two threads while a sign-off run took the
other cores. Every mode and corner passes, with no endpoint unconstrained
here that its own level constrains.

.. list-table:: Worst slack by mode and corner, commit 0e78c4e (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - boundary setup
     - boundary hold
     - hops setup
     - hops hold
   * - func, bist
     - slow
     - +0.209
     - +0.333
     - +0.650
     - +0.443
     - +2.511
     - +1.081
   * - func, bist
     - fast
     - +1.697
     - +0.131
     - +2.163
     - +0.162
     - +4.646
     - +0.420
   * - shift
     - slow
     - +21.019
     - +0.332
     - +21.019
     - +0.443
     - +36.261
     - +1.081

The worst setup path is an SRAM read inside a slice, from the reassembly
even macro to ``dout_even[47]`` (+0.209 ns). Across the boundary, setup is
bound by the egress outputs (``u_slice3/u_emitter.out_word[50]`` to
``tx3_data[50]``, +0.650 ns) and hold by the ingress inputs
(``rx0_data[25]`` to ``u_slice0/u_parser.link_data[25]``, +0.443 ns at the
slow corner, +0.162 ns at the fast one). The worst hop is
``u_slice1/u_slot_tx.shf_out_word[48]`` to ``u_shifter.input_word[120]``
(+2.511 ns), and the hops' hold is at least +0.420 ns at the fast corner.
The reset hop from the top's synchronizer, which the slice budgets at
3.0 ns, meets recovery by 1.369 ns flat at the slow corner. In ``shift``
the scan enable is timed as an input; its slowest paths, to the test
enables of ``u_slice3``'s clock gates, bound the mode's setup at
+21.019 ns. The same run on the earlier builds of commits 99ad893 and
b0e6967 (runs: Slice at the new outline, Clean build) gave +0.168 ns and
+0.109 ns.

Each corner on its own extraction
---------------------------------

Up to release 1.0 the flat runs read each level's extraction at the kit's
nominal capacitance, with the database's tenth of the via resistance, at
every corner, and picked the budgets' reference register among all the
registers of both levels. Sign-off times the slow corner with capacitance
times 1.12 and the fast corner with 0.88, at the technology LEF's via
resistance, and counts the top's budgets from a register of the hub. The
flat runs now do the same: ``flat-views`` extracts each level once for each
corner with ``build/rules/rcx_CORNER.rules`` after ``flow/cut_resistance.tcl``,
and each session counts the budgets from the reference register that the
top's sign-off used in the same mode and corner (``FLAT_REFERENCE``). The
clock figures read the same files.

On the release 1.0 layout (a checkout of commit a8d4080 with its own build),
before and after:

.. list-table:: Flat timing and clock of release 1.0, slow and fast corners (ns)
   :header-rows: 1

   * - figure
     - nominal extraction, own reference
     - each corner's extraction, sign-off's reference
   * - worst setup, every mode
     - +0.209
     - +0.066
   * - worst hold, every mode
     - +0.131
     - +0.068
   * - ``core_clk`` insertion delay, slow, latest
     - 3.425
     - 3.853
   * - ``core_clk`` skew, slow / typical / fast
     - 0.603 / 0.386 / 0.274
     - 0.634 / 0.415 / 0.288
   * - slice spread, slow / typical / fast
     - 0.414 / 0.268 / 0.199
     - 0.471 / 0.322 / 0.235

The nominal reading had hidden 0.14 ns of setup and 0.06 ns of hold. On
the layout of release 1.1 the flat runs give +0.209 ns of setup (an SRAM
read inside a slice, at the slow corner) and +0.085 ns of hold (at the
fast corner), +0.298 ns and +0.107 ns across the slice boundary, and the
clock figures of the timing specification (Clock insertion delay and
skew): 4.218 ns of insertion delay and 0.585 ns of skew at the slow corner.

What was not checked
--------------------

- The parasitics are each level's own extraction at nominal capacitance;
  the slow corner's 1.12 and the fast corner's 0.88 are not applied here.
- Slew, capacitance and fanout limits are not reported; sign-off checks
  them at each level.
- The typical corner was not run.
