# Europa-EVB event builder

Europa-EVB is the four-port event builder of a detector data-concentrator ASIC
in IHP SG13G2. It takes event fragments from four front-end links, moves them
between its four port slices through a rotating 4x4 barrel shifter in 32-cycle
slots, reassembles each event at its destination slice and sends the built
event, with a header from the trigger record and a CRC-32 trailer, to four
serializer groups at 160 MHz. The block is the top level `evb_top` with four
copies of one hardened port slice `evb_slice` and a hub between them, and holds
25 SRAM macros.

![Routed top level: four slices around the hub](doc/evb_top_routed.png)

Routed top level of release 1.7 (`make antenna-readme-picture`), the slices drawn as their abstracts around the hub.

**Release 1.7 is release 1.6 with antenna diodes at the top.** The merged
GDS of release 1.6's top breaks the antenna rule on seven gates that the
slices drive, up to 557 times the gate area on Metal4 against 200, which
sign-off's antenna check, reading the slice's abstract, does not see. An
ECO on release 1.6's routed top puts a diode beside each gate of the top
that a slice drives, or beside the slice pin that drives it, and beside
each input pin of the hub's SRAM, 949 in all, and a second ECO resizes two
inverters (physical specification, Antenna protection; runs: Release 1.7:
antenna diodes at the top). The RTL, the slice, the constraints, the pins
and the outline are release 1.6's. The stricter copy of the kit's antenna deck, which reads the merged GDS, finds no marker on release 1.7's top (`make antenna-strict`). Sign-off of the top passes with its own configuration (`SIGNOFF PASS evb_antenna`, 32 checks, in the working build of commit 8008b59), over release 1.6's slice and its `SIGNOFF PASS slice_rate` in the same build. No clean-checkout
`make signoff` has run on release 1.7, and the project's flat, power,
scan, BIST, ECC, views and correlation runs have not run on its top.

**Release 1.6** is signed off by its release run: `make signoff` on a
clean checkout of commit 89f4286 passed in 11,287 s, both levels passing
sign-off (`SIGNOFF PASS slice_rate` and `SIGNOFF PASS evb_rate`) and every
project script passing, on layouts that are the same, byte for byte, as
those of the working build that recorded the figures (runs: Release run,
Release 1.6). Its top's antenna faults above are not closed in it.
The bench's mixed-length run changed after that run, at commit f46b393:
it draws eight sequences of random lengths, and the specification's
figures for mixed lengths come from a survey of 256 (runs: Mixed lengths
over many sequences). Sign-off's bench checks pass on the new bench: the
top's bench (16 of 16), coverage and mutants with release 1.6's figures,
and the slice's bench (15 of 15). A whole `make signoff` has not run on
the new bench.

## Release 1.7: targets and results

Release 1.7 changes the top alone. Its figures are those of the
`evb_antenna` rows of `runs/signoff.csv`; the slice and every figure of
release 1.6's table below that the top's layout does not set stay as they
are.

| target | specification | measured | from |
|---|---|---|---|
| antenna ratio of every gate in the merged GDS, each layer counted until a diode or driver joins it | at most 200, the technology LEF's | no marker on release 1.7's top, the deck run to its last rule; release 1.6's top: seven gates, up to 557.3 | `make antenna-strict` |
| antennas by the router's check | none | none | top sign-off |
| setup and hold, every mode, slow and fast corners, extracted | met, with 0.10 ns of setup and 0.05 ns of hold in hand | top +0.128 / +0.078 ns (release 1.6: +0.118 / +0.078) | top sign-off |
| output load of each slice pin | at most 300 fF, the slice's Liberty | met (the first run drove 328.1 fF at `u_slice0/shf_out_word[50]`) | top sign-off, electrical |
| size of the edit | no cell added or removed, places and sizes kept | 949 diodes on free sites, two inverters resized, one of them shifted one site, 2,050 nets rerouted | sign-off's frozen table and goals |
| DRC, LVS, routing | clean | clean: 0 DRC markers (862 rules), LVS clean, 0 router markers | top sign-off |
| static IR drop at virus power, top | 1.2% | 0.685% (8.22 mV) on VDD, 0.428% (5.14 mV) on VSS | top sign-off |
| sign-off power, virus window | release 1.6's top plus 0.5% (443.85 mW) | 441.69 mW | top sign-off |
| flat timing, flat drop, clock, views, correlation, scan, reset, BIST, ECC | as release 1.6 | not run on release 1.7's top | `make antenna-scripts`, in `make signoff` |
| equivalence of the top's netlist with the RTL | proved | proved, the top's final netlist against the RTL, macros at their pins | `make equiv-antenna` |

## Release 1.6: targets and results

Release 1.6 is release 1.5 with the reassembly buffer's pairing mended, so
that every fixed fragment length from 30 to 45 payload words runs at full
rate (specification, Reassembly buffer). The slice is laid out again by
release 1.1's flow with release 1.4's spare clusters, and release 1.5's top
takes it with its slice clocks rewired in metal (specification, Physical,
Release 1.6). Outline, pins, constraints and the register port are release
1.5's. Sign-off figures are those of the `slice_rate` and `evb_rate` rows of
`runs/signoff.csv`, and flat figures those of `make rate-scripts` on the
same layouts (runs: Release 1.6: pairing across fragments).

| target | specification | measured | from |
|---|---|---|---|
| payload throughput, `sustained` run (31, 32 and 38 payload words) | 39,660 Mb/s or more | 39,680 Mb/s in each window | bench on the RTL, sign-off |
| full rate at fixed lengths of 32 and 38 payload words, and at 45 after empty fragments | 39,660 Mb/s or more | 39,680 Mb/s each; the checks fail on release 1.5's RTL | `lengths` run; `make bench-rate-bad` |
| payload rate with lengths of 38 to 45 payload words at random | 39,660 Mb/s or more | **missed**: about 39,534 Mb/s on average and down to 39,326.8 Mb/s over 100,000 cycles, in 256 sequences of 1,000,000 cycles at 8 and at 48 contexts (the same at both). Slots are cut by the destination's credit or by short source queues when the four fragments of an event differ in length; the specification gives the average and a floor of 39,250 Mb/s over any 100,000 cycles, both measured | `make rate-mixed rate-mixed-bad` (eight sequences held to the floor), `make rate-mixed-survey` |
| line and branch coverage | 90% | 99.58% of lines, 99.24% of branches | top sign-off |
| mutants caught, whole block | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | top sign-off |
| mutants caught, slice's own draw | 26 of 30 | 27 of 30, 18 of 20 | slice sign-off |
| die area | 7 mm2 or less | 6.795 mm2 (2,971.20 x 2,286.90 um) | `flow/outline.mk`, sign-off goals |
| aspect ratio | 1.3:1 | 1.299:1 | same |
| slice cells | estimate 26,000, ceiling 52,000 | 18,903 synthesized | slice sign-off |
| top cells | estimate 20,000, ceiling 40,000 | 19,620 synthesized | top sign-off |
| setup and hold, every mode, slow and fast corners, extracted | met, with 0.10 ns of setup and 0.05 ns of hold in hand | slice +0.193 / +0.082 ns, top +0.118 / +0.078 ns | sign-off of each level |
| flat setup and hold, every mode, each corner on its own extraction | met | +0.102 / +0.082 ns | `make flat-timing` |
| the flow's timing against sign-off's | within 0.10 ns | at most +0.016 ns (slice) and +0.019 ns (top) better | `make correlate` |
| hand-off timing view against sign-off | within 0.15 ns | at most +0.108 ns better (`trg_bcid[0]`) | `make views-compare` |
| DRC, LVS, antennas, routing | clean | sign-off clean at both levels; the merged top breaks the antenna rule on seven gates that the slices drive (up to 557 against 200), closed in release 1.7 | sign-off of each level; `make antenna-strict-bad` |
| static IR drop at 1.25 times virus power, flat | 24 mV (2%) | 19.80 mV VDD, 19.39 mV VSS | `make flat-ir` |
| insertion delay and skew of `core_clk`, flat, slow corner | 5.1 ns, 0.7 ns | 4.183 ns, 0.547 ns | `make clock-latency` |
| sign-off power, virus window | release 1.4's slice plus 0.5% (102.69 mW), release 1.5's top plus 0.5% (444.46 mW) | slice 102.02 mW, top 441.64 mW | sign-off goals |
| memory BIST on the routed netlists | `bist_done` at 5,159 edges, every placed fault caught | as specified | `make bist` |
| ECC errors placed in the SRAM models | corrected word at the ports, counters as specified | passed on the RTL and the routed netlists | `make ecc` |
| size of the top's edit | no cell added, removed, moved or resized; at most the table's 8 nets rerouted | none added, removed, moved or resized; 8 rerouted | sign-off's frozen table |
| spares of the new slice | release 1.4's 17 clusters of 32 cells | 17 clusters of 32 cells, every cell within 250 um of a cluster (246.6 um) | slice sign-off goals, the planner |

Open in release 1.7, each with its record in `runs/` or the design review:

- No clean-checkout `make signoff` has run on release 1.7, and the
  project's flat timing, flat drop, clock, views, correlation, scan, reset,
  BIST and ECC runs (`make antenna-scripts`) have not run on its top; the
  figures of those runs in release 1.6's table are of release 1.6's top.
- 134 gates that a slice drives had no free site within 20 um, and their
  diodes stand in the channel along the slice's edge, a median of 69 um
  and up to 183 um from the slice pin that drives the gate; the strict
  deck alone says that they protect their gates. The hub's densest rows
  and the channels by the slice pins have no room for more.
- The slice's SRAMs have no diodes of their own at their inputs; the
  strict deck finds no marker inside the slice.
- The strict deck takes about 15 minutes on the top and runs in CI and in
  `make signoff`, not in sign-off itself, which sees the slice only as its
  abstract.

Release 1.6's open items stand:

- Mixed fragment lengths run at about 39,534 Mb/s on average, short of
  the target of 39,660 Mb/s (above), and down to 39,326.8 Mb/s over
  100,000 cycles and 38,478 Mb/s over 10,000 cycles. The specification's
  floor of 39,250 Mb/s over any 100,000 cycles is measured over 256
  sequences of 1,000,000 cycles, not derived, and traffic longer than such
  a sequence is not covered by it (runs: Mixed lengths over many
  sequences). Full rate is met for every fixed length from 30 to 45
  payload words.
- At 30 payload words two of the four ingress ports are busy in every
  cycle, so the ingress buffer has no cycle in hand there, although the
  rate holds (design review, R9).
- The flush of a cut fragment's waiting word no longer changes what leaves
  the block, and mutants 29 and 90 of the sign-off draw, which stop it,
  survive (design review, R5).
- The slice's constraints load every output with 10 fF, while some of the
  top's wires from the slices carry 300 to 455 fF; an ECO on the new slice
  gives `bist_fail[2]`, `bist_fail[3]`, `trq_valid` and `shf_out_word[13]`
  the drive that release 1.1's slice had by chance (design review, R12).
- The delay buffers that the new clock taps pass by stay in the top, with
  no load at the end of each chain: five at slices 0 and 1, and four past
  the kept one at slices 2 and 3.
- The new slice's registers take their clock 0.514 ns later than release
  1.4's, and slices 2 and 3 keep one delay buffer for the hub's
  `bist_data[0]` paths; the top's hold is then set at +0.078 ns by
  `tx2_ready` and `tx3_ready` into those slices (design review, R10).
- Release 1.5's open items stand for the top: spares that a fix cannot
  take, the taps on nine `access_wdata` registers, `_01444_`'s dead-end
  Metal4 wire, and release 1.4's items (runs: Release 1.5: the TIMEOUT
  range held in metal).
- The highest spots of the flat drop lie far from the nearest tap, and the
  flat drop model leaves out the chip's TopMetal2, bumps and package (runs:
  IR hot spots; Power of the bench runs and the flat static drop).
- Sign-off counts each output budget from the reference register's late
  clock arrival, so it reads the outputs about 0.22 ns better than the
  router, which writes the views; the views carry the harsher figure (runs:
  Timing correlation with sign-off).

## Build and test

The test command, which CI runs, is:

    make ci

It checks the delivered design, release 1.7, in two lanes that run side
by side. The bench lane runs sign-off's lock, design and bench checks of
both levels, with coverage and mutants at the top, the new bench's faulty
case on release 1.5's RTL, the mixed-length run's eight sequences held
to the specification's floor at 8 and at 48 contexts, and then held to
the 39,660 Mb/s target, which must fail, with its log reader given broken
logs, which it must fail. The layout lane builds what release 1.6
stands on (release 1.1's slice and top, release 1.2's top, release 1.4's
spares and release 1.5's top), then the new slice through detailed
routing with its output-buffer ECO and spares, the floorplan and scan
check, sign-off's early checks of both levels and its routed and frozen
checks of both, release 1.5's top over the new slice, and the equivalence
of both levels' last netlists with the RTL; then release 1.7's top with
its diodes, sign-off's routed and frozen checks of it, the strict antenna
deck on it and on release 1.6's top, which must fail, with its report
reader given broken reports, which it must fail, and the equivalence of
its netlist with the RTL.

A run from a clean clone of commit 8008b59 passed in 4,368 s (73 minutes)
on 8 threads, beside a sign-off run of the new top; release 1.7's steps
took 1,829 s of it, 1,485 s of which for the two strict antenna runs side
by side, and its top came out the same, byte for byte, as the working
build's (DEF sha256 9a02046b). That is over the 30-minute aim, as every
CI run since release 1.6 has been, and no check was left out for it.

A run from a clean clone of commit 309063d, release 1.6, passed in 4,810 s (80 minutes)
on 8 threads, beside the mixed-length survey on 10 threads; the run of
commit db843b0, beside a sign-off run of the slice, took 3,789 s. That is
over the 30-minute aim, and no check was left out for it. In the run of
309063d the layout lane's steps took 2,985 s for the releases that release
1.6 stands on, 690 s for the new slice, and 1,154 s for sign-off's early
and routed checks, the top's edit and the equivalence. The bench lane took
964 s beside them: 670 s for the top's bench with coverage and mutants,
131 s for the slice's, and 150 s for the mixed-length run with its faulty
cases. The checks of earlier releases' own ECOs (the byte-for-byte
rebuilds, the spare checks, the metal fix's GDS comparison and path class)
run in `make signoff`.

`make signoff` builds releases 1.6 and 1.7 from a clean build: releases 1.1, 1.2,
1.4 and 1.5 made again and compared byte for byte with their signed-off
layouts (`runs/layouts.sha256`), the checks of release 1.4's spares and of
release 1.5's metal fix with their faulty cases, then release 1.6: the new
bench's and the mixed-length run's faulty cases, the new slice and release
1.5's top over it, the floorplan check, each level's early checks, each
level signed off with its own configuration (`make signoff-rate-slice
signoff-rate`), and the project's scripts on the new layouts in the patched
copy (`make rate-scripts`): flat timing, the flat clock, the power runs and
the flat drop, scan shift of both levels, the four-state reset,
equivalence of both levels, memory BIST, the ECC bench, the hand-off views
held against flat timing and sign-off, and the correlation. Then release
1.7: the diodes on release 1.6's top (`make antenna-evb`), the strict
antenna deck on it and on release 1.6's top (`make antenna-strict-both`),
its sign-off (`make signoff-antenna`) and the same scripts on its top
(`make antenna-scripts`), whose hand-off set lands in
`build/antenna/root_signed/build/views` (integration notes, Release 1.7).
Release 1.6's set lands in `build/rate/root/build/views`. Results go to
`build/`. A release stays buildable from its commit
with the same command.

`make rate-mixed-survey` runs the 256 mixed-length sequences behind the
specification's figures, 1,000,000 cycles each at 8 and at 48 contexts,
and writes `runs/mixed_lengths_survey.csv` (about 36 minutes on 14
threads); neither CI nor
`make signoff` runs it.

The project needs the installed `signoff` command, which is the project's
sign-off (only its `SIGNOFF PASS` signs a level off), OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout, the IHP SG13G2 kit with
its SRAMs in `$PDK_ROOT`, and the team's synthesis, layout, simulation and
equivalence tools, whose versions and roles are listed in
[tools/README.rst](tools/README.rst).

## Releases

Each release's notes, and the CI runs on clean clones, are in
[runs/releases.rst](runs/releases.rst).

| release | commit | `make signoff`, clean checkout | sign-off | top setup / hold (ns) | slice setup / hold (ns) | flat setup / hold (ns) | flat drop (mV) | outcome |
|---|---|---|---|---|---|---|---|---|
| 1.0 | a8d4080 | passed, 3,085 s | `SIGNOFF PASS` at both levels | +0.006 / +0.120 | +0.173 / +0.067 | +0.209 / +0.131, nominal wires | 19.67 | first release, die 6.795 mm2 |
| 1.1 | a11e065 | passed, 3,513 s | `SIGNOFF PASS` at both levels | +0.261 / +0.083 | +0.214 / +0.143 | +0.209 / +0.085 | 19.36 | the flow's extraction takes the LEF's via resistance, so the flow agrees with sign-off |
| 1.2 | ad01bec | passed, 3,692 s | `SIGNOFF PASS` of the slice as released and of `evb_eco` | +0.260 / +0.101 | +0.214 / +0.143 | +0.209 / +0.108 | 19.36 | BIST closing step by an ECO of the top; the hand-off until release 1.4 |
| 1.3 | 2cb6b8d (layout) | not run | `SIGNOFF OPEN` of `slice_region` (power goal) and of `evb_region` (levels) | +0.095 / +0.046 | +0.095 / +0.113 | +0.087 / +0.051 | 20.27 | not signed off, not the hand-off. The slice's tree by region spreads 0.309 ns, and the slice draws 105.8 mW against 99.8 mW asked. Sizing reached 101.5 mW at best (spread 0.39 ns), and the tree's 244 more buffers draw 3.6 mW more than release 1.1's, above the 2.1 mW cut. Not tried: fewer buffers above the leaves, the clock gates' subtrees split by region |
| 1.4 | 879ce26 | passed, 4,014 s | `SIGNOFF PASS` of `slice_spare` and `evb_spare` | +0.261 / +0.096 | +0.213 / +0.143 | +0.208 / +0.105 | 19.40 | spare clusters on both levels of release 1.2, as an ECO on their routed layouts; the hand-off until release 1.5 |
| 1.5 | 6ffa70b | passed, 4,278 s | `SIGNOFF PASS` of `slice_spare` and `evb_metal` | +0.223 / +0.097 | +0.213 / +0.143 | +0.155 / +0.104 | 19.40 | `TIMEOUT` held to 48..0xFFF0 and revision 1, as a metal-only ECO of release 1.4's top (Metal1 to Metal4, Via1 to Via3); the hand-off until release 1.6 |
| 1.6 | 89f4286 | passed, 11,287 s | `SIGNOFF PASS` of `slice_rate` and `evb_rate` | +0.118 / +0.078 | +0.193 / +0.082 | +0.102 / +0.082 | 19.80 | reassembly pairing mended, full rate at every fixed length from 30 to 45 payload words; the slice laid out again, the top's slice clocks rewired in metal; the hand-off |
| 1.7 | 8008b59 | not run | `SIGNOFF PASS evb_antenna` in the working build, over `slice_rate` | +0.128 / +0.078 | +0.193 / +0.082 | not run | not run | antenna diodes at the top: no marker of the strict antenna deck on the merged GDS, where release 1.6 has seven gates up to 557 against 200; not yet the hand-off, which waits for its release run |

Flat figures are on each corner's own extraction from release 1.1 on. The
flat drop is the judged rail at 1.25 times virus power.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst` with its timing and physical sections), interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file; `evb_pkg.sv` holds `CONTEXTS` |
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model, case files and model tests |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/`, `scripts/` | floorplan generator, layout hooks and make fragments, the project's checks and flat scripts, release 1.2's ECO, release 1.3's slice clock tree, release 1.4's spares with their check, release 1.5's metal fix with its checks, and release 1.6's new slice and clock edit of the top |
| `signoff/`, `designs/` | sign-off configurations of each level and release, locked limits, open items |
| `eco/` | release 1.2's patches on the frozen RTL, benches, case table and open items; `eco/metal/` release 1.5's patches, edit table, gate budget and the spares that a fix cannot take (its patch of the interface page is no longer applied, since the page describes the delivered block; it last ran at commit d9a4736); `eco/rate/` release 1.6's patches of the RTL and bench and the edit table of the top's slice clocks |
| `runs/` | run index, a record of each run that decided something, and the release notes |
| `tools/` | synthesis script, the tool-specific make includes and hooks, and the tools page |
