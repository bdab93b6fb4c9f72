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

Routed top level of release 1.1 (`make readme-picture`), the slices drawn as their abstracts around the hub.

**Release 1.2 is the hand-off, and it is signed off.** Its figures come from
commit ad01bec, whose clean checkout passed `make signoff` in 3,692 s with
`SIGNOFF PASS` of the slice as released and of the ECO's top `evb_eco`.

## Release 1.2: targets and results

Release 1.2 is a functional ECO of release 1.1's routed top that adds the
memory BIST controller's closing step (specification, Memory BIST, Closing
step). It keeps release 1.1's slice, outline and pins. Sign-off figures are those of the `slice` and `evb_eco` rows of
`runs/signoff.csv`, and flat figures those of `make eco-scripts` on the same
layout (runs: Release 1.2 ECO). The clean-checkout `make signoff` met them
again on layouts that were the same byte for byte (runs: Release run).

| target | specification | measured | from |
|---|---|---|---|
| payload throughput, `sustained` run | 39,660 Mb/s or more | 39,680 Mb/s | bench on the RTL, sign-off |
| line and branch coverage | 90% | 99.57% of lines, 99.24% of branches | top sign-off |
| mutants caught, whole block | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | top sign-off |
| mutants caught, slice's own draw | 26 of 30 | 27 of 30, 17 of 20 | slice sign-off |
| die area | 7 mm2 or less | 6.795 mm2 (2,971.20 x 2,286.90 um) | `flow/outline.mk`, sign-off goals |
| aspect ratio | 1.3:1 | 1.299:1 | same |
| slice utilization, standard cells over the placeable area | 62% | 62.0% planned, 66.4% placed, 75.9% routed | `make check-floorplan` |
| slice cells | estimate 26,000, ceiling 52,000 | 18,542 synthesized | slice sign-off |
| top cells | estimate 20,000, ceiling 40,000 | 19,650 synthesized | top sign-off |
| setup and hold, every mode, slow and fast corners, extracted | met, with 0.10 ns of setup and 0.05 ns of hold in hand | slice +0.214 / +0.143 ns, top +0.260 / +0.101 ns | sign-off of each level |
| flat setup and hold, every mode, each corner on its own extraction | met | +0.209 / +0.108 ns | `make flat-timing` |
| the flow's timing against sign-off's | within 0.10 ns | at most +0.009 ns (slice) and +0.014 ns (top) better | `make correlate` |
| hand-off timing view against sign-off | within 0.15 ns | at most +0.106 ns better (`trg_bcid[0]`) | `make views-compare` |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off of each level |
| static IR drop at virus power, by level | 1.2% top, 0.4% slice | top 0.68% VDD (8.18 mV), 0.43% VSS; slice 0.164% | sign-off of each level |
| static IR drop at 1.25 times virus power, flat | 24 mV (2%) | 19.36 mV VDD, 17.91 mV VSS | `make flat-ir` |
| insertion delay and skew of `core_clk`, flat, slow corner | 5.1 ns, 0.7 ns | 4.220 ns, 0.583 ns | `make clock-latency` |
| power, `virus` and `sustained` runs, typical corner | | 442.9 and 401.9 mW (virus: slice 103.3 mW, hub 29.8 mW) | `make power-runs` |
| memory BIST on the routed netlists | `bist_done` at 5,159 edges, every placed fault caught, a collar that makes no compares read as failed | as specified, 33 faults caught on the RTL and the routed netlists | `make bist` |
| ECC errors placed in the SRAM models | corrected word at the ports, counters as specified | 1,280 single and 6 double errors, on the RTL and the routed netlists | `make ecc` |
| size of the ECO on release 1.1's top | at most 160 cells added, 20 removed, 800 nets rerouted; none moved or resized | 152 added, 14 removed, 767 nets rerouted, none moved or resized | sign-off's frozen table |

Open in release 1.2, each with its record in `runs/`:

- The slice's own clock spread, 0.534 ns at the slow corner with the SRAM
  clock pins, is inside the timing specification's 0.55 ns by 16 ps only
  (runs: Clock tree of the slice).
- The highest spots of the flat drop, at the east edge of the east slices
  (19.36 mV), lie 471 um from the nearest tap, which sets their drop, and
  got no stacks (runs: IR hot spots).
- The flat drop model takes the taps as ideal points and leaves out the
  chip's TopMetal2, bumps and package (runs: Power of the bench runs and
  the flat static drop).
- The router rerouted 767 nets around the ECO's 200 changed ones, within
  the goal of 800. Holding the others as special wiring left violations
  that it could not clear (runs: Release 1.2 ECO).
- Sign-off counts each output budget from the reference register's late
  clock arrival, so it reads the outputs about 0.22 ns better than the
  router, which writes the views (`make correlate-reference` on release
  1.1's build). This changes no verdict, since the views carry the harsher
  figure (runs: Timing correlation with sign-off).

## Build and test

The test command, which CI runs, is:

    make ci

It runs sign-off's design and bench checks on the patched design of release
1.2, builds release 1.1's slice and top to GDS and release 1.2's ECO of the
top on them, then release 1.3's slice to its views with its clock checks and
power groups, release 1.2's top on that slice, sign-off's routed checks of
both, and the slice's equivalence, scan shift, memory BIST and the flat
clock in release 1.3's patched copy. The faulty cases of the patch, the
clock checks, the power groups, the flat clock and the copy run beside
them. A run from a clean clone of commit f244157 passed in 1,814 s with
nothing else on the machine.

`make signoff` builds release 1.3 from a clean build, with the layouts of
releases 1.1 and 1.2 beneath it, signs off its slice and top with their own
configurations and runs the project's scripts on its layouts. To rebuild
the hand-off, run `make signoff THREADS=14 PNR_THREADS=8` on a clean
checkout of commit ad01bec. It builds release 1.1's layouts, signs off the
slice as released, makes the ECO of the top and signs it off, and runs the
project's scripts on the ECO's layout. The hand-off set lands in
`build/eco/root/build/views` (integration notes, Release 1.2). Results go
to `build/`.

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
| 1.2 | ad01bec | passed, 3,692 s | `SIGNOFF PASS` of the slice as released and of `evb_eco` | +0.260 / +0.101 | +0.214 / +0.143 | +0.209 / +0.108 | 19.36 | BIST closing step by an ECO of the top; the hand-off |
| 1.3 | 2cb6b8d (layout) | not run | `SIGNOFF OPEN` of `slice_region` (power goal) and of `evb_region` (levels) | +0.095 / +0.046 | +0.095 / +0.113 | +0.087 / +0.051 | 20.27 | not signed off, not the hand-off. The slice's tree by region spreads 0.309 ns, and the slice draws 105.8 mW against 99.8 mW asked. Sizing reached 101.5 mW at best (spread 0.39 ns), and the tree's 244 more buffers draw 3.6 mW more than release 1.1's, above the 2.1 mW cut. Not tried: fewer buffers above the leaves, the clock gates' subtrees split by region |

Flat figures are on each corner's own extraction from release 1.1 on. The
flat drop is the judged rail at 1.25 times virus power.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst` with its timing and physical sections), interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file; `evb_pkg.sv` holds `CONTEXTS` |
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model, case files and model tests |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/`, `scripts/` | floorplan generator, layout hooks and make fragments, the project's checks and flat scripts, release 1.2's ECO and release 1.3's slice clock tree |
| `signoff/`, `designs/` | sign-off configurations of each level and release, locked limits, open items |
| `eco/` | release 1.2's patches on the frozen RTL, benches, case table and open items |
| `runs/` | run index, a record of each run that decided something, and the release notes |
| `tools/` | synthesis script, the tool-specific make includes and hooks, and the tools page |
