Runs
====

Each row is one run of the flow on one level, at the slow corner (1.08 V,
125 C). Slack at synthesis is timed with ideal clocks and wires by fan-out,
before any repair. Area is the standard-cell area in mm2, macros aside, with
the area after the scan swap in brackets where the flops are not yet scan
flops. A run that decided something has its own record, named in the last
column by its title.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - area (mm2)
     - cells
     - record
   * - synthesis, ``CONTEXTS`` = 32
     - slice
     - synthesis
     - -0.73
     - -27.0
     - not timed
     -
     -
     - 0.671 (0.784)
     - 38,145
     - First synthesis and the choice of CONTEXTS
   * - synthesis, ``CONTEXTS`` = 32
     - top
     - synthesis
     - -0.64
     - -53.7
     - not timed
     -
     -
     - 0.343 (0.400)
     - 19,466
     - First synthesis and the choice of CONTEXTS
   * - synthesis, ``CONTEXTS`` = 8
     - slice
     - synthesis
     - -0.65
     - -27.4
     - not timed
     -
     -
     - 0.473 (0.554)
     - 26,062
     - First synthesis and the choice of CONTEXTS
   * - synthesis, ``CONTEXTS`` = 8
     - top
     - synthesis
     - -0.65
     - -46.5
     - not timed
     -
     -
     - 0.343 (0.401)
     - 19,536
     - First synthesis and the choice of CONTEXTS
   * - placement, first macro plan, ``CONTEXTS`` = 32
     - slice
     - global route
     - -0.65
     -
     - not timed
     - 8,404
     -
     -
     - 39,147 synthesized
     - Slice macro plan at global route
   * - placement, facing pairs, ``CONTEXTS`` = 32
     - slice
     - global route
     - -0.34
     - -19.0
     - not timed
     - 58
     -
     -
     - 39,147 synthesized
     - Slice macro plan at global route
   * - placement, hub 264.6 um, ``CONTEXTS`` = 32
     - top
     - global route
     - 0.00
     - 0.00
     - not timed
     - 43,914
     -
     -
     -
     - Top hub height and the record SRAM
   * - placement, ``CONTEXTS`` = 8
     - slice
     - global route
     - 0.00
     - 0.00
     - not timed
     - 588
     -
     - 0.576
     - 29,661
     - Placement of both levels at CONTEXTS = 8
   * - placement, ``CONTEXTS`` = 8
     - top
     - global route
     - -0.24
     - -1.55
     - not timed
     - 8,893
     -
     - 0.442
     - 24,333
     - Placement of both levels at CONTEXTS = 8
   * - synthesis, inferred clock gates
     - slice
     - synthesis
     - -0.84
     - -14.2
     - not timed
     -
     -
     - 0.421 (0.500)
     - 18,510
     - Clock gates inferred in synthesis
   * - placement, inferred clock gates, ``CONTEXTS`` = 8 outline
     - slice
     - global route
     - 0.00
     - 0.00
     - not timed
     - 438
     -
     - 0.548
     - 24,059
     - Clock gates inferred in synthesis
   * - placement, inferred clock gates, ``CONTEXTS`` = 8 outline
     - top
     - global route
     - -0.18
     - -0.33
     - not timed
     - 6,143
     -
     - 0.433
     - 23,999
     - Clock gates inferred in synthesis
   * - placement, hub 264.6 um, record SRAM at the west end, shifter region
     - top
     - global route
     - -0.08
     - -0.47
     - not timed
     - 26,670
     -
     - 0.440
     - 24,842
     - Outline with clock-gated slices, hub height and shifter region
   * - placement, hub 302.4 um, record SRAM at the west end, shifter region
     - top
     - global route
     - -0.06
     - -0.46
     - not timed
     - 15,346
     -
     - 0.438
     - 24,516
     - Outline with clock-gated slices, hub height and shifter region
   * - placement, slice 1,569.60 x 1,001.70 um, clean build
     - slice
     - global route
     - 0.00
     - 0.00
     - not timed
     - 220
     -
     - 0.543
     - 23,643
     - Outline with clock-gated slices, hub height and shifter region
   * - placement, hub 340.2 um, record SRAM at the west end, shifter region, clean build
     - top
     - global route
     - -0.02
     - -0.04
     - not timed
     - 3,232
     -
     - 0.433
     - 24,043
     - Outline with clock-gated slices, hub height and shifter region
   * - flat timing, both levels placed, func mode
     - top with four slices
     - placement
     - -0.02
     - -0.04
     - -0.30 (fast)
     -
     -
     -
     -
     - Flat timing of the placed levels
   * - clock tree, first layout
     - slice
     - clock tree
     - -0.03
     - -0.04
     - 0.00
     -
     -
     - 0.574
     - 25,800
     - Clock tree of the slice
   * - global route, first layout, tree evened out on the routes
     - slice
     - global route
     - -0.09
     - -1.32
     - 0.00
     - 0 (145 edges over derated capacity)
     -
     - 0.579
     - 26,498
     - Clock tree of the slice
   * - detailed route, first layout, sign-off timing
     - slice
     - detailed route
     - -0.51
     - -4.70
     - 0.07
     -
     - 0
     - 0.579
     - 26,531
     - Routing of the slice
   * - ECO, first layout, sign-off timing
     - slice
     - ECO
     - 0.04
     - 0.00
     - 0.08
     -
     - 0
     - 0.595
     - 27,938
     - Routing of the slice
   * - clock tree, row over strip 3 cut
     - slice
     - clock tree
     - -0.02
     - -0.06
     - 0.00
     -
     -
     - 0.573
     - 25,549
     - Clock tree of the slice
   * - global route, row over strip 3 cut
     - slice
     - global route
     - -0.02
     - -0.07
     - 0.00
     - 0 (303 edges over derated capacity)
     -
     - 0.574
     - 26,099
     - Routing of the slice
   * - ECO and GDS, row over strip 3 cut, sign-off timing
     - slice
     - GDS
     - 0.04
     - 0.00
     - 0.02
     -
     - 0
     - 0.592
     - 27,897
     - Sign-off run of the routed slice
   * - equivalence with the RTL
     - slice
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Equivalence of the last netlists
   * - equivalence with the RTL
     - top
     - placement
     -
     -
     -
     -
     -
     -
     -
     - Equivalence of the last netlists
   * - scan shift through chains 0 to 3
     - slice
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Scan shift through every chain
   * - scan shift through chains 0 to 19, routed slices inside
     - top
     - placement
     -
     -
     -
     -
     -
     -
     -
     - Scan shift through every chain
   * - four-state reset simulation
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     -
     - Four-state reset simulation
   * - four-state reset simulation, routed slices in the RTL top
     - top with four slices
     - GDS (slice)
     -
     -
     -
     -
     -
     -
     -
     - Four-state reset simulation
   * - flat clock insertion delay and skew, slow, typical and fast corners
     - top with four slices
     - clock tree (top), GDS (slice)
     -
     -
     -
     -
     -
     -
     -
     - Flat clock insertion delay and skew
   * - power of the virus and sustained runs, flat static drop at 1.25 times that power
     - top with four slices
     - final (top), GDS (slice)
     -
     -
     -
     -
     -
     -
     -
     - Power of the bench runs and the flat static drop
   * - mutants of the slice's draw, with closes in fragments and a repeat in a wrapped ring
     - slice
     - RTL
     -
     -
     -
     -
     -
     -
     -
     - Mutants of the slice's own draw
   * - global route, layout of commit 1973fef
     - top
     - global route
     - met
     - 0.00
     - met
     - 0 (6,567 edges over derated capacity)
     -
     -
     -
     - Clock trunk, routing and ECO of the top
   * - ECO and GDS, slice with scaled extraction in its ECO, sign-off timing
     - slice
     - GDS
     - 0.08
     - 0.00
     - 0.10
     -
     - 0
     - 0.594
     - 28,167
     - Sign-off run of the routed slice
   * - ECO and GDS, ``bist_mode`` timed, gated trees without a non-default rule, sign-off timing
     - top
     - GDS
     - 0.18
     - 0.00
     - 0.07
     -
     - 0
     - 0.493
     - 28,555
     - Sign-off run of the routed top
   * - flat timing, both levels routed, every mode
     - top with four slices
     - GDS
     - 0.12
     - 0.00
     - 0.11
     -
     -
     -
     -
     - Flat timing of the routed levels
   * - flat clock insertion delay and skew, layout of commit 1973fef
     - top with four slices
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Flat clock insertion delay and skew
   * - power of the virus and sustained runs, flat static drop, layout of commit 1973fef
     - top with four slices
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Power of the bench runs and the flat static drop
   * - equivalence with the RTL, routed netlists
     - slice and top
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Equivalence of the last netlists
   * - scan shift through chains 0 to 19, routed top
     - top
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Scan shift through every chain
   * - global route, slice at the new outline, 1,455.36 x 903.42 um, density 0.68
     - slice
     - global route
     - 0.00
     - 0.00
     -
     - 1,700
     -
     - 0.501 (synthesized)
     - 18,542
     - Slice at the new outline
   * - global route, top, hub 340.2 um at the new die width
     - top
     - global route
     - 0.00
     - 0.00
     -
     - 6,135
     -
     -
     -
     - Hub height at the new die width
   * - global route, top, hub 370.44 um at the new die width
     - top
     - global route
     - 0.00
     - 0.00
     -
     - 1,904
     -
     -
     -
     - Hub height at the new die width
   * - GDS, slice, first route at the new outline, sign-off slack
     - slice
     - GDS
     - -0.079
     - -0.546
     - 0.07
     - 2,154
     - 0
     -
     -
     - Slice at the new outline
   * - GDS, slice, reset hop budget 3.0 ns, sign-off slack
     - slice
     - GDS
     - -0.003
     - -0.003
     - 0.11
     -
     - 0
     -
     -
     - Slice at the new outline
   * - GDS, slice, SRAM clock drivers raised, sign-off slack
     - slice
     - GDS
     - 0.06
     - 0.00
     - 0.11
     -
     - 0
     -
     -
     - Slice at the new outline
   * - GDS, top, first route at the new outline, sign-off slack; flat drop 22.56 mV
     - top
     - GDS
     - 0.03
     - 0.00
     - 0.05
     - 4,522
     - 0
     -
     -
     - IR hot spots
   * - GDS, top, rail stacks widened at the hub's hot spots; flat drop 20.79 mV
     - top
     - GDS
     -
     -
     -
     - 2,874
     - 0
     -
     -
     - IR hot spots
   * - GDS, slice and top, stacks at the second list; slice sign-off in full, flat skew 0.785 ns
     - slice and top
     - GDS
     - 0.05
     - 0.00
     - 0.09
     - 3,330 (slice)
     - 0
     - 0.600 (slice)
     -
     - Sign-off run of the routed slice
   * - GDS, top, clock ECO on the slice's measured latency, sign-off in full
     - top
     - GDS
     - 0.17
     - 0.00
     - 0.12
     - 2,822
     - 0
     - 0.477
     -
     - Sign-off run of the routed top
   * - flat timing, final layouts, every mode
     - top with four slices
     - GDS
     - 0.17
     - 0.00
     - 0.11
     -
     -
     -
     -
     - Flat timing of the routed levels
   * - flat clock insertion delay and skew, final layouts
     - top with four slices
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Flat clock insertion delay and skew
   * - power and flat drop, final layouts, both payload orders
     - top with four slices
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Power of the bench runs and the flat static drop
   * - memory BIST with placed faults, RTL and routed netlists
     - top with four slices
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Memory BIST in simulation, with injected faults
   * - ECC errors placed in every bit of both stores, RTL, routed netlists and mutant 2; accepts at a close
     - top with four slices
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - ECC errors placed in simulation
   * - hand-off views, model against flat timing
     - slice and top
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Hand-off views and the timing model against flat timing
   * - clean-clone CI of commit 2dd2fd9: another slice than the local one, top setup -0.021 ns, clock check's faulty case passed
     - slice and top
     - GDS
     - -0.02
     - -0.02
     -
     -
     - 0
     -
     -
     - Slice at the new outline
   * - clean build of commit 0e78c4e, slice, sign-off in full
     - slice
     - GDS
     - 0.17
     - 0.00
     - 0.07
     - 3,549
     - 0
     - 0.600
     -
     - Sign-off run of the routed slice
   * - clean build of commit 0e78c4e, top with register port input buffers and ECO margin 0.45 ns, sign-off in full
     - top
     - GDS
     - 0.01
     - 0.00
     - 0.12
     - 4,068
     - 0
     - 0.526
     -
     - Sign-off run of the routed top
   * - flat timing, clock, drop, scan, reset, BIST and views on the clean build of commit 0e78c4e
     - top with four slices
     - GDS
     - 0.21
     - 0.00
     - 0.13
     -
     -
     -
     -
     - Flat timing of the routed levels
   * - make signoff on a clean checkout of commit a8d4080, release 1.0
     - slice and top
     - GDS
     - 0.01
     - 0.00
     - 0.07
     -
     - 0
     -
     -
     - Release run
   * - CI on a clean clone of commit a8d4080
     - slice and top
     - GDS
     - 0.01
     - 0.00
     - 0.07
     -
     - 0
     -
     -
     - Release run
   * - release 1.1, first build: ECO and views on the LEF's via resistance, trigger inputs buffered, third hot-spot list (slice)
     - slice
     - GDS
     - 0.11
     - 0.00
     - 0.11
     -
     - 0
     -
     -
     - Timing correlation with sign-off
   * - the same build, top
     - top
     - GDS
     - 0.30
     - 0.00
     - 0.10
     -
     - 0
     -
     -
     - Timing correlation with sign-off
   * - slice with a hold margin of 0.15 ns; top on its views, ECO's own timing before the counters' clock delay
     - top
     - ECO
     - -0.06
     - -0.07
     - 0.10
     -
     -
     -
     -
     - Timing correlation with sign-off
   * - release 1.1 layouts, sign-off of the slice
     - slice
     - GDS
     - 0.21
     - 0.00
     - 0.14
     -
     - 0
     - 0.613
     -
     - Timing correlation with sign-off
   * - release 1.1 layouts, sign-off of the top, counters' clocks delayed
     - top
     - GDS
     - 0.26
     - 0.00
     - 0.08
     -
     - 0
     -
     -
     - Timing correlation with sign-off
   * - release 1.1 layouts: flat timing and clock on each corner's extraction, flat drop with the third list, correlation, views against sign-off
     - top with four slices
     - GDS
     - 0.21
     - 0.00
     - 0.09
     -
     -
     -
     -
     - Flat timing of the routed levels
   * - make signoff on a clean checkout of commit a11e065, release 1.1
     - slice and top
     - GDS
     - 0.21
     - 0.00
     - 0.08
     -
     - 0
     -
     -
     - Release run
   * - make signoff on a clean checkout of commit a8d4080 (release 1.0) after release 1.1
     - slice and top
     - GDS
     - 0.01
     - 0.00
     - 0.07
     -
     - 0
     -
     -
     - Release run
   * - outputs' pessimistic tail traced: router and open timer on sign-off's SPEF (``make correlate-reference``, release 1.1)
     - top
     - GDS
     - 0.38
     -
     -
     -
     -
     -
     -
     - Timing correlation with sign-off
   * - release 1.2 ECO, first patch: every changed register's reset moved onto one branch of the reset tree
     - top
     - ECO repair
     - -1.06
     - -13.3
     - 0.10
     -
     -
     -
     -
     - Release 1.2 ECO
   * - release 1.2 ECO, repair of the whole design: 110 cells of release 1.1 moved and 17 resized
     - top
     - GDS
     - 0.19
     - 0.00
     - 0.11
     -
     -
     -
     -
     - Release 1.2 ECO
   * - release 1.2 ECO, cones matched on 256 random bits: sign-off's equivalence failed at 3 registers
     - top
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Release 1.2 ECO
   * - release 1.2 ECO, other nets held as special wiring during the route: 2,046 nets rerouted
     - top
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Release 1.2 ECO
   * - release 1.2 ECO signed off (``make eco-evb``, ``signoff run signoff/evb_eco.toml --record``, ``make eco-scripts``)
     - top
     - GDS
     - 0.26
     - 0.00
     - 0.10
     -
     - 0
     - 0.521
     - 19,650
     - Release 1.2 ECO
   * - make signoff on a clean checkout of commit ad01bec, release 1.2
     - slice as released and the ECO's top
     - GDS
     - 0.21
     - 0.00
     - 0.10
     -
     - 0
     -
     -
     - Release run
   * - release 1.3, slice with the clock tree by region (``make views-region``, ``signoff run signoff/slice_region.toml --record``)
     - slice
     - GDS
     - 0.10
     - 0.00
     - 0.11
     -
     - 0
     - 0.637
     - 18,542
     - Slice clock tree by region
   * - release 1.3, release 1.2's top on the new slice (``make region-top``, ``signoff run signoff/evb_region.toml --record``, ``make region-scripts``)
     - top
     - GDS
     - 0.09
     - 0.00
     - 0.05
     -
     - 0
     - 0.521
     - 19,650
     - Slice clock tree by region
   * - release 1.4, spare clusters on release 1.1's routed slice (``make spare-slice``, ``signoff run signoff/slice_spare.toml --record``)
     - slice
     - GDS
     - 0.21
     - 0.00
     - 0.14
     -
     - 0
     - 0.620
     - 18,542
     - Spare cells of release 1.4
   * - release 1.4, spare clusters on release 1.2's routed top (``make spare-evb``, ``signoff run signoff/evb_spare.toml --record``, ``make spare-scripts``)
     - top
     - GDS
     - 0.26
     - 0.00
     - 0.10
     -
     - 0
     - 0.529
     - 19,650
     - Spare cells of release 1.4
   * - release 1.5, trial of the metal-only method on release 1.4's top with the committed table (``make metal-final metal-paths-estimate metal-gds-compare metal-spare-check``)
     - top
     - GDS
     - 1.30
     - 0.00
     - 0.18
     -
     - 0
     - 0.529
     - 19,650
     - Release 1.5: trial of the metal-only method
   * - release 1.5, the TIMEOUT range held in metal on release 1.4's top (``make metal-evb``, ``signoff run signoff/evb_metal.toml --record``, ``make metal-scripts``)
     - top
     - GDS
     - 0.22
     - 0.00
     - 0.10
     -
     - 0
     - 0.529
     - 19,620
     - Release 1.5: the TIMEOUT range held in metal
   * - release 1.6, the new slice by release 1.1's flow with its output-buffer ECO and spares (``make rate-slice``, ``signoff run signoff/slice_rate.toml --record``)
     - slice
     - GDS
     - 0.19
     - 0.00
     - 0.08
     - 3,744 edges at global route
     - 0
     - 0.614
     - 18,903
     - Release 1.6: pairing across fragments
   * - release 1.6, release 1.5's top over the new slice with its slice clocks rewired in metal (``make rate-evb``, ``signoff run signoff/evb_rate.toml --record``, ``make rate-scripts``)
     - top
     - GDS
     - 0.12
     - 0.00
     - 0.08
     -
     - 0
     - 0.529
     - 19,620
     - Release 1.6: pairing across fragments
   * - release 1.6's RTL, lengths of 38 to 45 payload words at random in 256 sequences of 1,000,000 cycles at ``CONTEXTS`` 8 and 48, in simulation (``make rate-mixed-survey``)
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     -
     - Mixed lengths over many sequences
   * - release 1.7, release 1.6's top with antenna diodes and two inverters resized, three runs (``make antenna-evb``, ``make antenna-strict antenna-strict-bad``, ``signoff run signoff/evb_antenna.toml --record``)
     - top
     - GDS
     - 0.13
     - 0.00
     - 0.08
     -
     - 0
     - 0.534
     - 19,620
     - Release 1.7: antenna diodes at the top
   * - releases 1.0 to 1.7: notes and outcome of each, and ``make ci`` on clean clones
     - slice and top
     - GDS
     -
     -
     -
     -
     -
     -
     -
     - Releases
