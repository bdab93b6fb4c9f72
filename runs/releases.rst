Releases
========

A release is signed off when a clean checkout of its commit passes ``make
signoff PNR_THREADS=8`` (with THREADS at 14 or 7, which sets the threads of
synthesis and sign-off but not the layouts), with ``SIGNOFF PASS`` at each level and
every project script passing. It stays buildable from that commit: check it
out and run the same command. The clean-checkout runs themselves, with
their sign-off lines and figures, are in Release run. Release 1.6 is the
last release signed off so, releases 1.5, 1.4 and 1.2 were before it, and
release 1.3 was not signed off. Release 1.7, release 1.6 with antenna
diodes at the top, has passed sign-off of its top in the working build but
no clean-checkout run (Release 1.7).

Release 1.0
-----------

Release 1.0 is commit a8d4080, with the layouts of the clean build of
commit 0e78c4e. ``make signoff`` on a clean checkout of it passed in 51
minutes (3,085 s), ``SIGNOFF PASS`` at both levels. The top had setup
+0.006 ns and hold +0.120 ns, the slice +0.173 ns and +0.067 ns, flat
timing on nominal wires +0.209 ns and +0.131 ns, and the judged flat drop
was 19.67 mV. The hand-off set of releases 1.0 and 1.1 lands in
``build/views/evb`` and ``build/views/slice``, as the integration notes of
that commit describe.

Run again from a clean checkout after release 1.1, release 1.0 built to GDS
at both levels and passed every project script and every sign-off check but
``lock`` (and, at the top, ``levels``, which follows from the slice). The
locked limits gained the outline goals after that release, so its copy of
them no longer matches the lock (Release run, Release 1.0 rebuilt).

Release 1.1
-----------

Release 1.1 is commit a11e065. ``make signoff`` on a clean checkout of it
passed in 3,513 s, with ``SIGNOFF PASS`` at both levels and every project
script passing. Its layouts, views and figures are the same, byte for byte,
as those of the working build whose sign-off wrote ``runs/signoff.csv``
(Release run).

Against release 1.0 it changes the flow, not the RTL. The flow's extraction
now takes the technology LEF's via resistance, which the platform's RC
script had cut to a tenth, and the ECO reads the constraints on its
extracted wires, so the ECO, the hand-off views and the flat runs agree
with sign-off (``make correlate``). Each trigger input has a buffer beside
its pin and a repeater at the hub, and the monitor counters' gated clocks
are delayed by one buffer. The ECO's margins are derived from the
correlation, the flat runs read each corner's own extraction and sign-off's
reference registers, and a third list of stacks treats the hub's drop
spots. ``make views-compare``, ``make ecc`` and ``make correlate`` hold the
views to sign-off, place ECC errors and measure the correlation.

The top's worst setup went from +0.006 ns (at the trigger inputs) to +0.261
ns (the record SRAM's read, with +0.292 ns now at the trigger inputs), and
its worst hold from +0.120 to +0.083 ns, which still leaves the 0.05 ns
that the specification asks. The slice has +0.214 ns and +0.143 ns, flat
timing on each corner's own extraction +0.209 ns and +0.085 ns, and the
judged flat drop is 19.36 mV.

Release 1.2
-----------

Release 1.2 is commit ad01bec. ``make signoff`` on a clean checkout of it
passed in 3,692 s. It rebuilt release 1.1's layouts, signed off the slice
as released, made the ECO of the top and signed it off with ``SIGNOFF PASS
evb_eco`` (record 18 of 18), and every project script passed on the ECO's
layout. The ECO's layout, views and hand-off set are the same, byte for
byte, as those of the working build whose sign-off wrote the record
(Release run). The hand-off set lands in ``build/eco/root/build/views``.

Against release 1.1 it changes the function of the top alone. The BIST
controller's closing step makes a collar that compares nothing read as
failed, so the fault behind a held-off collar is now caught, and
``bist_done`` rises at 5,159 edges instead of 5,142. The ECO adds 152 cells
to the top and removes 14, moves and resizes none, and reroutes 767 nets.
It also repaired the top's hold to the 0.103 ns that its correlation asks,
which took the top's hold from +0.083 to +0.101 ns. Its setup is +0.260 ns,
and flat timing has +0.209 ns and +0.108 ns. Sign-off's own bench now
catches mutants 1 and 104, which survived release 1.1.

Release 1.2 leaves ``rtl/`` as it is. Its change, for the BIST bench's
failing case of a fault behind a held-off collar (``signoff/pending`` of
release 1.1), is the patch ``eco/evb_bist_ctrl.sv.patch``, with patches on
the BIST bench, its case table, sign-off's bench and the pending list
beside it. ``make`` applies them to copies in ``build/eco/src`` and
``build/eco/root``, so that the frozen files still rebuild release 1.1's
layouts byte for byte.

Release 1.3
-----------

Release 1.3 rebuilds the slice's clock tree by region on release 1.1's
placement, and signs release 1.2's top off again on it (Slice clock tree by
region). Over an SRAM strip only Metal5 is free, east to west, so a clock
net drawn across a strip was routed round it, and release 1.1's slice
spread its clock by 0.531 ns. Release 1.3 builds the tree again from a
trunk down both corridors, with a root for each region that no strip
divides, SRAM branches that lead their capture registers, and a balance on
the detailed routes (physical specification, Slice clock tree by region).
No clock wire crosses a strip, the spread falls to 0.309 ns, the edges from
0.362 to 0.132 ns, and the mean latency stays within 0.05 ns of the value
that the top's buffers were tuned to, so release 1.2's top stands as
released on the new slice. Release 1.3 changes neither ``rtl/`` nor the
patches of release 1.2, since its slice is release 1.1's synthesis with a
new clock tree. The routed slice's clock wires by region are pictured in
Slice clock tree by region.

Release 1.3 is not signed off and is not the hand-off. Its layout is commit
2cb6b8d (slice DEF sha256 b183d149). Its sign-off runs and project scripts
ran in the working build at the commits named in the records, and a ``make
signoff`` of release 1.3 on a clean checkout was never run. The slice that
CI's clean clone of commit 54a24a9 built was the same byte for byte as the
signed-off one. The slice's sign-off (``signoff/slice_region.toml``) is
``SIGNOFF OPEN`` with the power goal listed and every other check passing,
and the top's (``signoff/evb_region.toml``) is ``SIGNOFF OPEN`` with only
``levels`` open, which follows from the slice. Against release 1.2 the
slice's clock spread falls from 0.531 to 0.309 ns, its power rises from
101.9 to 105.8 mW, and the top's setup and hold fall to +0.095 and +0.046
ns.

The figures below are those of release 1.3: release 1.2's top on the slice
with its clock tree by region. The sign-off figures are those of the
``slice_region`` and ``evb_region`` rows of ``runs/signoff.csv``, written
by ``signoff run --record`` on these layouts, and the flat figures those of
``make region-scripts`` on the same layouts (Slice clock tree by region).
Where release 1.2's figure differs, it is given in brackets.

.. list-table:: Targets and results of release 1.3 (layout of commit 2cb6b8d)
   :header-rows: 1

   * - target
     - specification
     - measured
     - from
   * - payload throughput, ``sustained`` run
     - 39,660 Mb/s or more
     - 39,680 Mb/s
     - bench on the RTL, sign-off of both levels
   * - line and branch coverage
     - 90%
     - 99.57% of lines, 99.24% of branches
     - top sign-off
   * - mutants caught, whole block
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 19 of 20
     - top sign-off
   * - mutants caught, slice's own draw
     - 26 of 30
     - 27 of 30, 17 of 20
     - slice sign-off
   * - die area
     - 7 mm2 or less
     - 6.795 mm2 (2,971.20 x 2,286.90 um)
     - ``flow/outline.mk``, sign-off goals of both levels
   * - aspect ratio
     - 1.3:1
     - 1.299:1
     - same
   * - slice cells
     - estimate 26,000, ceiling 52,000
     - 18,542 synthesized
     - slice sign-off
   * - top cells
     - estimate 20,000, ceiling 40,000
     - 19,650 synthesized
     - top sign-off
   * - setup and hold, every mode, slow and fast corners, extracted
     - met, with 0.10 ns of setup and 0.05 ns of hold in hand
     - slice setup +0.127 ns (recovery of ``core_rst_n`` +0.095 ns), hold
       +0.113 ns (+0.214, +0.143); top setup +0.095, hold +0.046 ns
       (+0.260, +0.101): met, but under the margins at three checks
     - sign-off of each level
   * - flat setup and hold, every mode, slow and fast corners
     - met
     - setup +0.087, hold +0.051 ns (+0.209, +0.108), each corner on its
       own extraction
     - ``make flat-timing``
   * - slice clock spread, flops and SRAM clock pins, slow corner
     - 0.30 ns
     - 0.309 ns (0.531 ns), open
     - ``make slice-clock``
   * - slice mean register latency against the top's tuning, each corner
     - within 0.05 ns of release 1.1's
     - +0.037, +0.029, +0.033 ns
     - ``make slice-clock``
   * - slice insertion delay and tree edges, slow corner
     - 2.2 ns, 0.15 ns
     - 1.593 ns (1.729), 0.132 ns (0.362)
     - ``make slice-clock``
   * - clock wires across an SRAM strip
     - none
     - none (release 1.1: 2 over a strip, 16 round one)
     - ``make clock-strips``
   * - SRAM read paths and paths across regions
     - the margins above
     - read +0.127 ns at sign-off; across regions +0.230 ns setup,
       +0.152 ns hold
     - slice sign-off, ``make slice-clock``
   * - slice power, virus window, sign-off
     - 99.8 mW, 2% under release 1.1's 101.9 mW
     - 105.81 mW, open; clock group 17.2 mW (13.6), 1,873 tree buffers
       (1,629), 2,379 hold buffers (2,783)
     - slice sign-off, ``make slice-power-groups``
   * - the flow's timing against sign-off's
     - within 0.10 ns
     - at most +0.008 ns (slice) and +0.014 ns (top) better than sign-off
       on the ECO's extraction over the 200 worst endpoints of each check
     - ``make correlate``
   * - hand-off timing view against sign-off
     - within 0.15 ns
     - at most +0.106 ns better (``trg_bcid[0]``)
     - ``make views-compare``
   * - DRC, LVS, antennas, routing
     - clean
     - clean at both levels
     - sign-off of each level
   * - static IR drop at virus power, by level
     - 1.2% top, 0.4% slice
     - top 0.70% VDD (8.43 mV), 0.43% VSS (0.68%, 0.43%); slice 0.151%
     - sign-off of each level
   * - static IR drop at 1.25 times virus power, flat, per rail
     - 24 mV (2%)
     - 20.27 mV VDD, 18.92 mV VSS (19.36, 17.91 mV)
     - ``make flat-ir``
   * - insertion delay and skew of ``core_clk``, flat, slow corner
     - 5.1 ns, 0.7 ns
     - 4.111 ns, 0.474 ns (4.220, 0.583 ns)
     - ``make clock-latency``
   * - power, ``virus`` and ``sustained`` runs, typical corner
     -
     - 459.7 and 417.7 mW (442.9 and 401.9 mW): slice 107.5 mW, top 29.8 mW
     - ``make power-runs``
   * - memory BIST on the routed netlists
     - ``bist_done`` at 5,159 edges, every placed fault caught, a collar
       that makes no compares read as failed
     - as specified on the new slice's netlists
     - ``make bist``
   * - ECC errors placed in the SRAM models
     - corrected word at the ports, counters as specified
     - passed on the RTL and the routed netlists
     - ``make ecc``

The map below is that of ``make flat-ir`` on release 1.3's layouts (in the
copy of ``make region-scripts``), at 1.25 times virus power. The hot spots
of the drop and how they were cleared are in IR hot spots.

.. image:: ir_virus_release13.png
   :alt: Flat drop of the virus run at 1.25 times power, release 1.3

Open, with their records in ``runs/`` and ``signoff/pending``:

- The slice's spread misses its 0.30 ns by 9 ps, since the padding buffers
  part the regions in steps of about 0.15 ns and the SRAM clock pins lead
  their captures for the read paths' margin.
- The slice draws 105.81 mW at sign-off against the 99.8 mW asked, 3.9 mW
  more than release 1.1's, most of it in the tree's 805 leaves, and three
  sizings of the tree came no lower than 101.5 mW without spoiling its
  spread and latency.
- Three checks pass sign-off but lack the timing specification's margins:
  the recovery of ``core_rst_n`` in the slice (+0.095 ns, through a 2.6 ns
  buffer chain round the strips), and at the top the trigger record's path
  to the BIST controller (+0.095 ns setup) and ``tx3_ready`` into slice 3
  (+0.046 ns hold), where the new slice's views read input pins with up to
  50 fF more wire and a later capture clock.
- The hand-off view of the top reads the east output budgets 0.22 ns lower
  than on release 1.2 (-0.110 ns at ``tx1_data[7]`` with budget drivers,
  where sign-off reads +0.355 ns), since the slice's output registers are
  clocked later in the new tree.
- Unchanged from release 1.2: the east-edge drop spots set by their
  distance from the taps, the flat drop model without the chip's TopMetal2
  and package, the router's 767 nets rerouted around release 1.2's changed
  ones, and sign-off's reading of output budgets from the reference
  register's late arrival, about 0.22 ns better than the router's (``make
  correlate-reference``).

The power target asked for 2.1 mW under release 1.1's 101.9 mW, and no
sizing reached it. The smallest tree buffers that hold 0.12 ns edges gave
101.5 mW by the power-groups script, with the spread at 0.39 ns, and
removing hold buffers could not make up the rest, since all of those in
release 1.1's slice drew 1.66 mW. The tree, on the other hand, grew by 244
buffers (1,873 against release 1.1's 1,629), and its buffers' power by 3.6
mW (13.87 against 10.28 mW), more than the whole cut. A tree with fewer
buffers above the leaves, and the clock gates' subtrees split by region,
were not tried (Slice clock tree by region, Outcome).

``make signoff`` at release 1.3 builds it from a clean build: release 1.1's
layouts of both levels and release 1.2's top, which release 1.3 stands on,
the new slice to its views with its clock checks and power groups, the
slice and the top signed off with their own configurations (``make
signoff-region signoff-region-top``), and then the project's own scripts on
the new layouts in the patched copy (``make region-scripts``). These are
the slice's equivalence and scan shift, flat timing across the levels, the
flat clock insertion delay and skew, the power runs and the flat drop, the
scan shift through every chain of the top, the four-state reset simulation,
the equivalence of the top, memory BIST, the ECC bench, the hand-off views
(into ``build/region/root/build/views``) held against flat timing and
sign-off, and the correlation of the flow's timing with sign-off's. The
released checks that release 1.3 does not need (release 1.1's routed
checks, flat runs, views and correlation) run in ``make signoff`` of their
release, and CI leaves them out.

Release 1.4
-----------

Release 1.4 adds clusters of spare cells to both levels of release 1.2, as
an ECO on their routed databases, so that a later functional fix can be
made in metal alone (physical specification, Spare cells; Spare cells of
release 1.4). The slice gets 17 clusters and the hub 20, each of 24 spares
and 8 ties on free sites, with no release cell moved, resized or removed.
Every standard cell of the slice and of the hub lies within 250 um of a
whole cluster. The releases' own scripts, settings and constraints are
unchanged, so make still rebuilds releases 1.1 and 1.2 byte for byte.

Both levels pass sign-off with their own configurations and frozen tables
(``SIGNOFF PASS slice_spare`` and ``evb_spare``), and every project script
passes on the new layouts. The top's hold fell from +0.101 to +0.096 ns,
the flat clock's skew rose from 0.583 to 0.593 ns, the slice's spread from
0.531 to 0.539 ns and the flat drop from 19.36 to 19.40 mV. Sign-off's
power rose 0.28% in the slice and 0.35% at the top, under the 0.5% allowed.
Release 1.4 is commit 879ce26 and the hand-off. ``make signoff THREADS=7
PNR_THREADS=8`` on a clean checkout of it passed in 4,014 s (Release run),
and its spare layouts are the same, byte for byte, as those that the
working build signed off and recorded.

Release 1.5
-----------

Release 1.5 makes the register port hold ``TIMEOUT`` to 48..0xFFF0 and
gives the block's revision in ``CONFIG[15:8]`` (specification, Emission),
as a metal-only ECO on release 1.4's routed top (physical specification,
Release 1.5: the TIMEOUT range held in metal; Release 1.5: the TIMEOUT
range held in metal, in runs). The RTL patch, the model's, the interface's
and the bench's stand in ``eco/metal``, on release 1.2's patched copy, with
a design file and synthesis folder of their own, so releases 1.2 and 1.4
are unchanged and are rebuilt byte for byte. The fix takes 35 spares of
hub clusters 7 to 10, adds, moves and resizes no cell, leaves the fill
where it was, and changes only Metal1 to Metal4 and Via1 to Via3; the 81
nets of its edit table are the only nets rerouted. Release 1.4's slice is
not touched.

The new top passes sign-off with its own configuration and frozen table
(``SIGNOFF PASS evb_metal``), release 1.4's slice passes again, and every
project script passes on the new top. Setup at the top's slow corner fell
from +0.261 to +0.223 ns and flat setup from +0.208 to +0.155 ns, on
release paths from the ``access_wdata`` registers that the fix taps; the
fix's own paths keep +0.401 ns of setup and +0.334 ns of hold. Hold, the
flat clock, the flat drop (19.40 mV) and power (442.25 mW, +0.004%) are as
in release 1.4. Release 1.5 is commit 6ffa70b and the hand-off.
``make signoff THREADS=7 PNR_THREADS=8`` on a clean checkout of it passed
in 4,278 s (Release run), and its layouts are the same, byte for byte, as
those that the working build signed off and recorded.

Release 1.6
-----------

Release 1.6 mends the reassembly buffer's pairing (specification,
Reassembly buffer; physical specification, Release 1.6; Release 1.6:
pairing across fragments, in runs). The RTL patches, the bench's and the
fault's stand in ``eco/rate`` on release 1.5's patched copy, so releases
1.1 to 1.5 are unchanged and are rebuilt byte for byte. The slice is laid
out again by release 1.1's flow in a copy of the project, with an ECO of
two output buffers and release 1.4's 17 spare clusters. Release 1.5's top
takes it with its slice clock pins moved ahead of their delay buffers in
metal: no cell is added, removed, moved or resized, and 8 nets are
rerouted. Every fixed length from 30 to 45 payload words now runs at
39,680 Mb/s; lengths of 38 to 45 at random run at about 39,534 Mb/s on
average and at least 39,250 Mb/s over any 100,000 cycles, as measured over
256 sequences, short of the README's 39,660. Release 1.5's patch of the interface page last ran at
commit d9a4736, since the page itself now describes the delivered block.

``make signoff`` on a clean checkout of commit 89f4286 passed in 11,287 s:
both levels pass sign-off with their own configurations (``SIGNOFF PASS
slice_rate`` and ``SIGNOFF PASS evb_rate``) and every project script
passes on the new layouts, which are the same, byte for byte, as those of
the working build of commit 2b9183a that recorded the figures. Slice setup
is +0.193 ns and hold +0.082 ns; the top's setup is +0.118 ns and hold
+0.078 ns; flat timing leaves +0.102 ns of setup and +0.082 ns of hold; the
flat drop is 19.80 mV. A CI run from a clean clone of commit db843b0 passed
in 3,789 s. Release 1.6 is signed off by the rule above; release 1.7 replaces it as
the hand-off once a release run of its own passes.

Release 1.7
-----------

Release 1.7 adds antenna diodes to release 1.6's routed top (physical
specification, Antenna protection; Release 1.7: antenna diodes at the top,
in runs). The merged GDS of release 1.6's top breaks the antenna rule on
seven gates that the slices drive (up to 557 against 200 on Metal4), which
sign-off does not see. 949 diodes stand on free sites with every release
cell locked, a second ECO gives two inverters size 2, and 2,050 nets are
rerouted. The RTL, the slice, the constraints, the pins and the outline
are release 1.6's. In the working build of commit 8008b59 the top passes sign-off with its own configuration (``SIGNOFF PASS evb_antenna``, 32 checks, DRC and LVS clean) with setup +0.128 ns and hold +0.078 ns, 441.69 mW and a drop of 0.685%, and the stricter antenna deck finds no marker on its merged GDS, where it finds 56 on release 1.6's top. No clean-checkout ``make signoff``
has run on release 1.7, so it is not signed off by the rule above; release
1.6 stays the last release so signed off, and its top's antenna faults are
open in it.

RTL freeze
----------

The RTL is frozen at commit ec0822e, the last commit that changed ``rtl/``.
The first full pass of both levels to GDS and through sign-off, and the
closure at the new outline, called for no RTL change. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit. Releases 1.2 and 1.3 keep to it (above).

CONTEXTS and the outline
------------------------

``CONTEXTS`` is 8, the value that came nearest 124,000 cells as placed at
the first synthesis. The first full pass left the die at 7.85 mm2, with the
SRAMs counted into the 62%. The outline now sizes each slice at 62%
standard-cell utilization of its placeable area (physical specification,
Outline, and the design review, rows 14 to 18).

CI on clean clones
------------------

``make ci`` was run from a clean clone of each commit below. Each run built
and checked the release of its day.

.. list-table::
   :header-rows: 1

   * - commit
     - release
     - time
     - result and notes
   * - 2f462b8
     - before 1.0
     - 20 minutes on 8 threads
     - passed; routed DEF files of both levels the same, byte for byte, as
       the recorded layouts
   * - 2dd2fd9
     - before 1.0
     -
     - built another slice than the working build, whose early stages had
       kept flattened constraints from before the reset budget changed, and
       the top on the CI slice missed setup by 0.021 ns; since commit
       0e78c4e a clean local build equals the CI build (Slice at the new
       outline)
   * - a8d4080
     - 1.0
     - 28 minutes on 8 threads, beside a ``make signoff`` run
     - passed; routed DEF files of both levels the same, byte for byte, as
       the recorded layouts
   * - 134dd22
     - 1.1
     - 35 minutes on 8 threads
     - passed
   * - e757a2d
     - 1.1
     - 1,988 s (33 minutes) on 8 threads
     - passed
   * - 884ee6b
     - 1.2
     - 2,309 s (38 minutes) on 8 threads, nothing else on the machine
     - passed; release 1.2's steps took 330 s
   * - ad01bec
     - 1.2
     - 2,510 s (42 minutes) on 8 threads, the release run sharing the
       machine for most of it
     - passed; release 1.2's steps took 336 s
   * - 54a24a9
     - 1.3
     - 1,764 s (29 minutes) on 8 threads, beside a sign-off run of the top
       on 7 other cores
     - passed; the new slice's build to its views took 183 s and release
       1.3's steps 801 s, and the new slice came out the same, byte for
       byte, as the working build's (DEF sha256 b183d149)
   * - f244157
     - 1.3
     - 1,814 s (30 minutes), nothing else on the machine
     - passed; the commits after it change documents and records only
   * - 2b77dd4
     - 1.4
     - 1,538 s (26 minutes) on 8 threads
     - passed; the spares of both levels the same, byte for byte, as the
       working build's first layouts with fill
   * - 879ce26
     - 1.4
     - 1,414 s (24 minutes) on 8 threads, beside a ``make signoff`` run
     - passed; the spares of both levels (DEF sha256 41a68378 and
       54d46c28) the same, byte for byte, as the signed-off layouts
   * - c1da101
     - 1.5
     - 1,425 s of steps (24 minutes) on 8 threads, beside a ``make
       signoff`` run and a sign-off run of the top
     - passed; release 1.5's steps took 433 s, and its top came out the
       same, byte for byte, as the working build's (DEF sha256 1923299f);
       the commits after it change records and documents only
   * - db843b0
     - 1.6
     - 3,789 s (63 minutes) on 8 threads, beside a sign-off run of the slice
     - passed; the new slice and release 1.6's top the same, byte for byte,
       as the working build's (DEF sha256 80e6707c and 8b6460da)
   * - 309063d
     - 1.6, with the mixed-length run over eight sequences
     - 4,810 s (80 minutes) on 8 threads, beside the mixed-length survey on
       10 threads
     - passed; the bench lane took 964 s, of which 150 s for the mixed-length
       run, its 39,660 Mb/s case and its log reader's broken logs; the new
       slice and the top the same, byte for byte, as the working build's
       (DEF sha256 80e6707c and 8b6460da); the commits after it change
       records and documents only
   * - 8008b59
     - 1.7
     - 4,368 s (73 minutes) on 8 threads, beside a sign-off run of the new
       top
     - passed; release 1.7's steps took 1,829 s, of which 1,485 s for the
       strict antenna deck on the new top and on release 1.6's top side by
       side; the new top the same, byte for byte, as the working build's
       (DEF sha256 9a02046b); the commit after it changes records and
       documents only
