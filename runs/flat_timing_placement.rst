Flat timing of the placed levels
================================

Sign-off times the top against the slice's Liberty view, so it never sees
a path inside a slice together with the top wires and registers that feed
it. The flat run closes that gap. It links ``evb_top`` with its four copies
of ``evb_slice`` from the netlists that the layout left, reads the
parasitics of each level (the slice's once for every copy, under
``u_slice0`` to ``u_slice3``), reads the top's SDC of the mode and times
the whole block at once. ``make flat-timing`` runs it, in one session for
each mode and corner, on two threads.

How it is run
-------------

The run takes the newest saved stage of each level (final, route, groute,
cts, then place) that has both its database and its DEF, and prints which
it took. ``FLAT_STAGE_slice`` and ``FLAT_STAGE_evb`` name a stage instead.
Before routing, the parasitics are the placement estimates of the layer
values in the platform's ``setRC.tcl``, written as SPEF from each placed
database. Once a level is routed they are extracted with the platform's
rules. Clocks stay ideal until both levels have a clock tree.

The run fails when a netlist, a SPEF or the SDC can't be read, when a
slice port is joined to nothing in the top, when a net other than a tie
cell's has no parasitics, when an endpoint is unconstrained that the
level's own run in the same mode constrains, or when any slack is
negative. For this record we ran it with ``FLAT_REPORT_ONLY=1``, which
reports negative slack without failing.

.. code-block:: text

   make flat-timing FLAT_STAGE_slice=place FLAT_REPORT_ONLY=1

.. list-table:: What was read
   :header-rows: 1

   * - level
     - stage
     - netlist and parasitics
   * - slice
     - place (``build/slice/place/evb_slice.odb``)
     - written from the database, placement estimates
   * - top
     - place (``build/evb/place/evb_top.odb``)
     - written from the database, placement estimates
   * - libraries
     - slow (1.08 V, 125 C) and fast (1.32 V, -40 C, SRAMs -55 C)
     - cells and the three SRAM macros, one corner a session

Results
-------

Every endpoint that either level constrains on its own is constrained in
the flat run, in all three modes, and every net but the tie cells' carries
parasitics.

.. list-table:: Slack in ns, clocks ideal
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - failing
     - hold WNS
     - hold TNS
     - failing
   * - func
     - slow
     - -0.018
     - -0.035
     - 2
     - -0.712
     - -337.7
     - 1,066
   * - func
     - fast
     - 1.594
     - 0
     - 0
     - -0.296
     - -142.4
     - 1,079
   * - shift
     - slow
     - 23.698
     - 0
     - 0
     - -0.712
     - -337.8
     - 1,066
   * - shift
     - fast
     - 25.688
     - 0
     - 0
     - -0.296
     - -142.4
     - 1,079
   * - bist
     - slow
     - -0.018
     - -0.035
     - 2
     - -0.712
     - -337.7
     - 1,066
   * - bist
     - fast
     - 1.594
     - 0
     - 0
     - -0.296
     - -142.4
     - 1,079

The two setup misses are the trigger record's read path at the top
(``u_trigger_record.u_record.u_macro`` to ``u_trigger_record.record[2]``),
the same two that the top's own placement report shows (WNS -0.02 ns,
TNS -0.04 ns). Every hold miss ends on an SRAM input pin (1,012 in the
slices and 67 at the record macro at the fast corner), because the
macros' hold times are large and hold is repaired only after the clock
tree. No hold miss crosses a slice edge.

.. list-table:: Flat figures against each level timed alone, func at the slow corner (ns)
   :header-rows: 1

   * - figure
     - level alone
     - flat
   * - top WNS
     - -0.02
     - -0.018
   * - top ``tx0_*`` output, through the hub from ``u_slice0``
     - 0.417 (against the slice's view)
     - 0.416
   * - slice worst slack
     - 0.07
     - 0.072 (``u_reassembly`` even-word SRAM read)

Paths across a slice edge
-------------------------

The worst setup paths across a slice edge are the egress words of the west
slices, which cross the hub to the east edge. The worst hold paths are the
ingress words of ``u_slice0``, straight from the west edge.

.. list-table:: Worst boundary paths, func mode
   :header-rows: 1

   * - check
     - slack (ns)
     - startpoint
     - endpoint
   * - setup, slow
     - 0.416
     - ``u_slice0/u_emitter.out_valid``
     - ``tx0_valid``
   * - setup, slow
     - 0.418
     - ``u_slice0/u_emitter.out_word[64]``
     - ``tx0_flags[0]``
   * - setup, slow
     - 0.427
     - ``u_slice1/u_emitter.out_word[12]``
     - ``tx1_data[12]``
   * - hold, fast
     - 0.161
     - ``rx0_data[16]``
     - ``u_slice0/u_parser.link_data[16]``
   * - hold, fast
     - 0.162
     - ``rx0_data[2]``
     - ``u_slice0/u_parser.link_data[2]``

In shift mode the worst boundary paths are the scan chains into and out of
the slices, with 28 ns of setup slack at the slow corner and the same hold
slack as in func.

Shifter hops
------------

Each slice has four hops to or from the hub: the slot register to the hub
input register (``shf_out_word``), the hub output register to the slice's
input register (``shf_in_word``) and the credit words both ways. The table
gives the worst path of each. They are the same in bist mode. In shift
mode the setup slacks are 37.0 to 37.7 ns and the hold slacks as below.

.. list-table:: The 16 hops, func mode (ns)
   :header-rows: 1

   * - slice
     - port
     - setup, slow
     - hold, fast
   * - ``u_slice0``
     - ``shf_out_word``
     - 3.500
     - 0.574
   * - ``u_slice0``
     - ``shf_in_word``
     - 3.822
     - 0.425
   * - ``u_slice0``
     - ``credit_out``
     - 3.703
     - 0.543
   * - ``u_slice0``
     - ``credit_in``
     - 3.861
     - 0.373
   * - ``u_slice1``
     - ``shf_out_word``
     - 3.351
     - 0.572
   * - ``u_slice1``
     - ``shf_in_word``
     - 3.865
     - 0.419
   * - ``u_slice1``
     - ``credit_out``
     - 3.435
     - 0.551
   * - ``u_slice1``
     - ``credit_in``
     - 3.674
     - 0.378
   * - ``u_slice2``
     - ``shf_out_word``
     - 3.315
     - 0.554
   * - ``u_slice2``
     - ``shf_in_word``
     - 3.294
     - 0.458
   * - ``u_slice2``
     - ``credit_out``
     - 3.970
     - 0.440
   * - ``u_slice2``
     - ``credit_in``
     - 3.656
     - 0.478
   * - ``u_slice3``
     - ``shf_out_word``
     - 3.302
     - 0.584
   * - ``u_slice3``
     - ``shf_in_word``
     - 3.387
     - 0.465
   * - ``u_slice3``
     - ``credit_out``
     - 3.714
     - 0.464
   * - ``u_slice3``
     - ``credit_in``
     - 3.508
     - 0.474

The 16 rotation paths inside the hub, from each source's input register to
each destination's output register, have 3.807 to 4.121 ns of setup slack
at the slow corner and 0.273 to 0.442 ns of hold slack at the fast one.

SRAM read paths
---------------

The read path runs from the macro's clock through ``A_DOUT`` into the
register placed against it. The four slices give the same figures, since
they share one netlist and one SPEF.

.. list-table:: Worst read path of each macro, func mode (ns)
   :header-rows: 1

   * - macro
     - setup, slow
     - hold, fast
   * - ingress check bits (256x32)
     - 0.124
     - 1.800
   * - ingress even word (256x64)
     - 0.110
     - 1.808
   * - ingress odd word (256x64)
     - 0.228
     - 1.807
   * - reassembly check bits (256x32)
     - 0.113
     - 1.799
   * - reassembly even word (256x64)
     - 0.072
     - 1.806
   * - reassembly odd word (256x64)
     - 0.080
     - 1.808
   * - trigger record (256x48)
     - -0.018
     - 1.843

Newest stages
-------------

While this record was written the slice reached its final stage. With
neither stage named, the run took the routed slice (extracted parasitics)
and the placed top. Setup at the slow corner then fell to -0.148 ns over
6 endpoints, all inside the slices. The slice alone reports -0.200 ns at
that stage with its own tree, and the flat run keeps clocks ideal until
the top has a tree too, so those paths are timed here without the slice's
skew. Hold fell to 66 misses (-0.642 ns at the slow corner, -0.264 ns at
the fast one), all on the SRAM inputs of the top's record macro. The
worst boundary setup path was 0.212 ns (``u_slice0/u_emitter.out_word[28]``
to ``tx0_data[28]``) and the worst hop 2.966 ns. That run failed, as it
should.

Faulty cases
------------

``make flat-timing-bad`` must fail on two inputs from ``tests/cases/flat_bad``
and checks that each fails on its own fault. A slice netlist in which
``shf_in_word`` is renamed links with warnings only, so the run looks for
slice pins that the top leaves open and stops on the 288 it finds. A
functional SDC that holds ``core_clk`` by case analysis leaves 89,420
endpoints unconstrained that the levels constrain on their own.

.. code-block:: text

   288 slice pins are joined to nothing in the top, first u_slice0/shf_in_wrd[71]
   FAULT 89420 endpoints are unconstrained here and constrained in their level's own run, first bist_done

Run time
--------

Writing the netlists, the SPEF files and each level's own endpoint lists
took about 4 s, and the six flat sessions 11 s, on two threads.

What was not checked
--------------------

- Clocks are ideal, so insertion delay, skew and the balance of the hub's
  registers against the slices' internal latency are not seen. That comes
  with the top's tree.
- Both corners read the same estimated wire values, where sign-off
  extracts with corner rules.
- Slew, capacitance and fanout limits are not reported.
- The estimated slice SPEF leaves two loads unjoined to their drivers by
  resistors. Their nets are timed on the lumped capacitance.
- The global-route stage reads estimates from global routes, which no run
  has exercised yet.
