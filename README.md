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

**Release 1.4 is the hand-off, and it is signed off.** Its figures come
from commit 879ce26, whose clean checkout passed `make signoff` in 4,014 s
with `SIGNOFF PASS` of the slice (`slice_spare`) and of the top
(`evb_spare`) and every project script passing.

## Release 1.4: targets and results

Release 1.4 is release 1.2 with spare-cell clusters added to both levels,
so that a later functional fix can be made in metal alone (specification,
Physical, Spare cells): 17 clusters of 24 spares and 8 ties in the slice
and 20 in the hub, placed on free sites of the routed layouts with no
release cell moved. Release 1.2 is release 1.1's slice with a functional
ECO of the top that adds the memory BIST controller's closing step
(specification, Memory BIST, Closing step). Outline, pins and constraints
are release 1.1's. Sign-off figures are those of the `slice_spare` and
`evb_spare` rows of `runs/signoff.csv`, and flat figures those of `make
spare-scripts` on the same layouts (runs: Spare cells of release 1.4).

| target | specification | measured | from |
|---|---|---|---|
| payload throughput, `sustained` run | 39,660 Mb/s or more | 39,680 Mb/s | bench on the RTL, sign-off |
| line and branch coverage | 90% | 99.57% of lines, 99.24% of branches | top sign-off |
| mutants caught, whole block | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | top sign-off |
| mutants caught, slice's own draw | 26 of 30 | 27 of 30, 17 of 20 | slice sign-off |
| die area | 7 mm2 or less | 6.795 mm2 (2,971.20 x 2,286.90 um) | `flow/outline.mk`, sign-off goals |
| aspect ratio | 1.3:1 | 1.299:1 | same |
| slice cells | estimate 26,000, ceiling 52,000 | 18,542 synthesized | slice sign-off |
| top cells | estimate 20,000, ceiling 40,000 | 19,650 synthesized | top sign-off |
| setup and hold, every mode, slow and fast corners, extracted | met, with 0.10 ns of setup and 0.05 ns of hold in hand | slice +0.213 / +0.143 ns, top +0.261 / +0.096 ns | sign-off of each level |
| flat setup and hold, every mode, each corner on its own extraction | met | +0.208 / +0.105 ns | `make flat-timing` |
| the flow's timing against sign-off's | within 0.10 ns | at most +0.008 ns (slice) and +0.014 ns (top) better | `make correlate` |
| hand-off timing view against sign-off | within 0.15 ns | at most +0.106 ns better (`trg_bcid[0]`) | `make views-compare` |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off of each level |
| static IR drop at virus power, by level | 1.2% top, 0.4% slice | top 0.68% (8.21 mV), slice 0.164% | sign-off of each level |
| static IR drop at 1.25 times virus power, flat | 24 mV (2%) | 19.40 mV VDD, 17.94 mV VSS | `make flat-ir` |
| insertion delay and skew of `core_clk`, flat, slow corner | 5.1 ns, 0.7 ns | 4.229 ns, 0.593 ns | `make clock-latency` |
| sign-off power, virus window | release 1.2's plus 0.5% (102.40 and 442.88 mW) | slice 102.18 mW, top 442.23 mW | sign-off goals of each level |
| memory BIST on the routed netlists | `bist_done` at 5,159 edges, every placed fault caught, a collar that makes no compares read as failed | as specified on the new netlists | `make bist` |
| ECC errors placed in the SRAM models | corrected word at the ports, counters as specified | passed on the RTL and the routed netlists | `make ecc` |
| spare clusters, every covered cell within 250 um of one | slice 17, hub 20 | 544 and 640 cells; farthest cell 246.8 um (slice), 246.3 um (hub) | `make spare-check` |
| size of the spares ECO | cells added exactly the clusters', none moved, resized or removed; at most 2,200 and 2,600 nets rerouted | 544 and 640 added, none moved, resized or removed; 303 and 427 rerouted | sign-off's frozen tables |

Open in release 1.4, each with its record in `runs/`:

- The coverage has 3 to 4 um of margin at each level. The top's
  channels and periphery are outside the rule as planned, but hold 899
  logic cells besides buffers and diodes, 11 of them more than 250 um from
  a cluster (runs: Spare cells of release 1.4).
- The spare flops at the hub's east end hang on clock leaves 420 to 520 um
  away, since every nearer free-running leaf is gated or full, and 18 of
  the 26 hub leaves that took one now have 8 loads.
- The slice's own clock spread with the SRAM clock pins is 0.539 ns, 11 ps
  inside the timing specification's 0.55 ns. One spare flop hangs on a
  clock net that also feeds a buffer of the tree, which made the latest
  register 10 ps later (release 1.1: 0.531 ns by the same script; design
  review, row S13).
- The highest spots of the flat drop, at the east edge of the east slices,
  lie 471 um from the nearest tap, which sets their drop (runs: IR hot
  spots), and the flat drop model leaves out the chip's TopMetal2, bumps
  and package (runs: Power of the bench runs and the flat static drop).
- Sign-off counts each output budget from the reference register's late
  clock arrival, so it reads the outputs about 0.22 ns better than the
  router, which writes the views; the views carry the harsher figure (runs:
  Timing correlation with sign-off).

## Build and test

The test command, which CI runs, is:

    make ci

It runs sign-off's design and bench checks on the patched design of release
1.2, builds release 1.1's slice and top to GDS and release 1.2's ECO of the
top on them, with the patch's faulty case, then the spares of both levels
to their views (`make spares`), sign-off's routed and frozen checks of
both, the spare check with its faulty cases, and in release 1.4's patched
copy the slice's equivalence, scan shift, memory BIST and the flat clock,
with the copy's own faulty cases. Release 1.3's steps stay in make
(`make views-region region-top` and the rest). A run from a clean clone of
commit 879ce26 passed in 1,414 s (24 minutes) on 8 threads, beside a `make
signoff` run, and built both levels' spares the same, byte for byte, as
the signed-off layouts.

`make signoff` builds release 1.4 from a clean build: release 1.1's
layouts and release 1.2's top, the spares of both levels with the spare
check and its faulty cases, the slice and the top signed off with their own
configurations (`make signoff-spare signoff-spare-top`), and then the
project's scripts on the new layouts in the patched copy (`make
spare-scripts`): equivalence and scan shift of both levels, flat timing,
the flat clock, the power runs and the flat drop, the four-state reset,
memory BIST, the ECC bench, the hand-off views held against flat timing
and sign-off, and the correlation. The hand-off set lands in
`build/spare/root/build/views` (integration notes, Release 1.4). Results
go to `build/`. A release stays buildable from its commit with the same
command.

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
| 1.4 | 879ce26 | passed, 4,014 s | `SIGNOFF PASS` of `slice_spare` and `evb_spare` | +0.261 / +0.096 | +0.213 / +0.143 | +0.208 / +0.105 | 19.40 | spare clusters on both levels of release 1.2, as an ECO on their routed layouts; the hand-off |

Flat figures are on each corner's own extraction from release 1.1 on. The
flat drop is the judged rail at 1.25 times virus power.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst` with its timing and physical sections), interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file; `evb_pkg.sv` holds `CONTEXTS` |
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model, case files and model tests |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/`, `scripts/` | floorplan generator, layout hooks and make fragments, the project's checks and flat scripts, release 1.2's ECO, release 1.3's slice clock tree and release 1.4's spares with their check |
| `signoff/`, `designs/` | sign-off configurations of each level and release, locked limits, open items |
| `eco/` | release 1.2's patches on the frozen RTL, benches, case table and open items |
| `runs/` | run index, a record of each run that decided something, and the release notes |
| `tools/` | synthesis script, the tool-specific make includes and hooks, and the tools page |
