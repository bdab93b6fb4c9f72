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

``make flat-timing`` on the final stage of both levels of commit b0e6967
(slice at 1,455.36 x 903.42 um with the widened rail stacks, top with its
clock ECO on the slice's measured latency), 73 s on two threads while the
sign-off runs took the other cores. Every mode and corner passes, with no
endpoint unconstrained here that its own level constrains.

.. list-table:: Worst slack by mode and corner, commit b0e6967 (ns)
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
     - +0.168
     - +0.349
     - +0.515
     - +0.349
     - +2.652
     - +1.011
   * - func, bist
     - fast
     - +1.760
     - +0.109
     - +2.130
     - +0.109
     - +4.674
     - +0.372
   * - shift
     - slow
     - +21.226
     - +0.349
     - +21.226
     - +0.349
     - +36.401
     - +1.011
   * - shift
     - fast
     - +25.861
     - +0.109
     - +27.333
     - +0.109
     - +38.424
     - +0.372

The worst setup path is an SRAM read inside a slice, from the reassembly
odd macro to ``dout_odd[10]`` (+0.168 ns). Across the boundary, setup is
bound by the egress outputs (``u_slice0/u_emitter.out_word[24]`` to
``tx0_data[24]``, +0.515 ns) and hold by the ingress inputs
(``rx0_data[32]`` to ``u_slice0/u_parser.link_data[32]``, +0.349 ns at the
slow corner, +0.109 ns at the fast one). The worst hop is
``u_slice0/u_slot_tx.shf_out_word[42]`` to ``u_shifter.input_word[42]``
(+2.652 ns), and the hops' hold is at least +0.372 ns at the fast corner.
The reset hop from the top's synchronizer, which the slice now budgets at
3.0 ns, meets recovery by 0.665 ns flat at the slow corner
(``u_core_reset.sync_stage2`` to ``u_slice0/u_ingress.row_odd[49]``). In
``shift`` the scan enable is now timed as an input. Its slowest paths,
to the test enables of ``u_slice3``'s clock gates, bound the mode's setup
at +21.226 ns, and none of its paths is among the ten worst for hold.

What was not checked
--------------------

- The parasitics are each level's own extraction at nominal capacitance;
  the slow corner's 1.12 and the fast corner's 0.88 are not applied here.
- Slew, capacitance and fanout limits are not reported; sign-off checks
  them at each level.
- The typical corner was not run.
