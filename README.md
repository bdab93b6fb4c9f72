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

Routed top level of release 1.5 (`make metal-readme-picture`), the slices drawn as their abstracts around the hub.

**Release 1.5 is the hand-off, and it is signed off.** Its figures come
from commit 6ffa70b, whose clean checkout passed `make signoff` in 4,278 s
with `SIGNOFF PASS` of the slice (`slice_spare`, release 1.4's) and of the
top (`evb_metal`) and every project script passing.

## Release 1.5: targets and results

Release 1.5 is release 1.4 with the range of `TIMEOUT` held by the register
port and the block's revision in `CONFIG[15:8]` (specification, Emission),
made as a metal-only ECO on release 1.4's routed top: 35 spare cells of
four hub clusters are wired in, and only the masks of Metal1 to Metal4 and
Via1 to Via3 change (specification, Physical, Release 1.5: the TIMEOUT
range held in metal). Release 1.4's slice is not touched. Release 1.4 is
release 1.2 with spare-cell clusters on both levels, and release 1.2 is
release 1.1's slice with a functional ECO of the top that adds the memory
BIST controller's closing step. Outline, pins and constraints are release
1.1's. Sign-off figures are those of the `slice_spare` and `evb_metal`
rows of `runs/signoff.csv`, and flat figures those of `make metal-scripts`
on the same layouts (runs: Release 1.5: the TIMEOUT range held in metal).

| target | specification | measured | from |
|---|---|---|---|
| `TIMEOUT` held to 48..0xFFF0, revision 1 in `CONFIG[15:8]` | interface, register map | every edge value, random writes, a write of 0 in traffic and writes met by each reset as specified; the new checks fail on release 1.4's register port | bench on the RTL, sign-off; `make bench-metal-bad` |
| payload throughput, `sustained` run | 39,660 Mb/s or more | 39,680 Mb/s | bench on the RTL, sign-off |
| line and branch coverage | 90% | 99.57% of lines, 99.24% of branches | top sign-off |
| mutants caught, whole block | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | top sign-off |
| mutants caught, slice's own draw | 26 of 30 | 27 of 30, 17 of 20 | slice sign-off |
| die area | 7 mm2 or less | 6.795 mm2 (2,971.20 x 2,286.90 um) | `flow/outline.mk`, sign-off goals |
| aspect ratio | 1.3:1 | 1.299:1 | same |
| slice cells | estimate 26,000, ceiling 52,000 | 18,542 synthesized | slice sign-off |
| top cells | estimate 20,000, ceiling 40,000 | 19,620 synthesized | top sign-off |
| setup and hold, every mode, slow and fast corners, extracted | met, with 0.10 ns of setup and 0.05 ns of hold in hand | slice +0.213 / +0.143 ns, top +0.223 / +0.097 ns | sign-off of each level |
| the fix's paths as a class (7 endpoints), extracted | same margins | slow +0.401 / +1.142 ns, fast +3.964 / +0.334 ns | `make metal-paths` on sign-off's extraction |
| flat setup and hold, every mode, each corner on its own extraction | met | +0.155 / +0.104 ns | `make flat-timing` |
| the flow's timing against sign-off's | within 0.10 ns | at most +0.008 ns (slice) and +0.014 ns (top) better | `make correlate` |
| hand-off timing view against sign-off | within 0.15 ns | at most +0.108 ns better (`trg_bcid[0]`) | `make views-compare` |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off of each level |
| static IR drop at 1.25 times virus power, flat | 24 mV (2%) | 19.40 mV VDD, 17.95 mV VSS | `make flat-ir` |
| insertion delay and skew of `core_clk`, flat, slow corner | 5.1 ns, 0.7 ns | 4.229 ns, 0.592 ns | `make clock-latency` |
| sign-off power, virus window | release 1.4's plus 0.1% at the top (442.67 mW) | slice 102.18 mW, top 442.25 mW | sign-off goals |
| memory BIST on the routed netlists | `bist_done` at 5,159 edges, every placed fault caught | as specified | `make bist` |
| ECC errors placed in the SRAM models | corrected word at the ports, counters as specified | passed on the RTL and the routed netlists | `make ecc` |
| size of the metal fix | no cell added, removed, moved or resized; at most the table's 81 nets rerouted | none added, removed, moved or resized; 81 rerouted | sign-off's frozen table |
| masks changed | Metal1 to Metal4, Via1 to Via3 alone | Metal1 to Metal4, Via1 to Via3; base layers, Via4, Metal5, TopVia1, TopMetal1 and every cell as in release 1.4 | sign-off's frozen layers, `make metal-gds-compare` |
| spares used | at most 3 inv_2, 3 nand2, 3 nor2, 1 a21oi, 1 o21ai, 1 mux2, 1 buf_4 a cluster, one of each kind left | 35 in clusters 7 to 10; every cluster keeps one of each kind, every hub cell within 250 um of a cluster (246.3 um) | `make metal-spare-check` |

Open in release 1.5, each with its record in `runs/` or the design review:

- Some spares cannot be taken as they stand: 16 spare outputs of release
  1.4's hub lie under other nets' wires, so that the router cannot enter
  them, and 35 spares have an input on a tie with wiring on Metal5. The
  spare kept of a kind is shut in for cluster 8's `mux2_1` and cluster 10's
  `nand2_1` and `o21ai_1`, and lies on such a tie for five kinds in
  cluster 7 (`make metal-probe`; design review, M11).
- The fix's taps load nine `access_wdata` registers, so release paths from
  them to the monitor counters lost 38 ps of setup at the top and 53 ps
  flat; both keep the 0.10 ns margin.
- `_01444_`, the old data net of `TIMEOUT` bit 1, keeps a dead-end Metal4
  wire of about 17.6 um under its Via4 (design review, M15).
- Release 1.4's open items stand: the coverage has 3 to 4 um of margin, the
  top's channels hold 11 logic cells beyond 250 um of a cluster, the spare
  flops at the hub's east end hang on clock leaves 420 to 520 um away, and
  the slice's own clock spread with the SRAM clock pins is 0.539 ns, 11 ps
  inside the timing specification's 0.55 ns (runs: Spare cells of release
  1.4).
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

It runs sign-off's design and bench checks on the patched designs of
releases 1.2 and 1.5 and the new bench's faulty case on release 1.4's
register port, builds release 1.1's slice and top to GDS and release 1.2's
ECO of the top on them, with the patch's faulty case, then release 1.4's
spares of both levels with the spare check and its faulty cases, and then
release 1.5: its edit table made again, the ECO on release 1.4's top to its
views (`make metal-evb`), sign-off's routed and frozen checks of the new
top, the GDS comparison, the spare check with the table and the fix's path
class, each with its faulty cases. Releases 1.3's and 1.4's own sign-off
and script runs stay in make (`make signoff-spare-top spare-scripts` and
the rest). A run from a clean clone of commit c1da101 passed in 1,425 s
(24 minutes) on 8 threads, beside a `make signoff` run.

`make signoff` builds release 1.5 from a clean build: releases 1.1, 1.2
and 1.4 made again and compared byte for byte with their signed-off
layouts (`runs/layouts.sha256`), release 1.4's spare check with its faulty
cases, release 1.4's slice signed off, then release 1.5: the edit table
made again, the patched bench and its faulty case, the ECO, the GDS
comparison, the spare check with the table and the fix's paths with their
faulty cases, the new top signed off with its own configuration (`make
signoff-metal`), and the project's scripts on the new top in the patched
copy (`make metal-scripts`): flat timing, the flat clock, the power runs
and the flat drop, scan shift, the four-state reset, equivalence, memory
BIST, the ECC bench, the hand-off views held against flat timing and
sign-off, and the correlation. The hand-off set lands in
`build/metal/root/build/views` (integration notes, Release 1.5). Results go
to `build/`. A release stays buildable from its commit with the same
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
| 1.4 | 879ce26 | passed, 4,014 s | `SIGNOFF PASS` of `slice_spare` and `evb_spare` | +0.261 / +0.096 | +0.213 / +0.143 | +0.208 / +0.105 | 19.40 | spare clusters on both levels of release 1.2, as an ECO on their routed layouts; the hand-off until release 1.5 |
| 1.5 | 6ffa70b | passed, 4,278 s | `SIGNOFF PASS` of `slice_spare` and `evb_metal` | +0.223 / +0.097 | +0.213 / +0.143 | +0.155 / +0.104 | 19.40 | `TIMEOUT` held to 48..0xFFF0 and revision 1, as a metal-only ECO of release 1.4's top (Metal1 to Metal4, Via1 to Via3); the hand-off |

Flat figures are on each corner's own extraction from release 1.1 on. The
flat drop is the judged rail at 1.25 times virus power.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst` with its timing and physical sections), interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file; `evb_pkg.sv` holds `CONTEXTS` |
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model, case files and model tests |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/`, `scripts/` | floorplan generator, layout hooks and make fragments, the project's checks and flat scripts, release 1.2's ECO, release 1.3's slice clock tree, release 1.4's spares with their check and release 1.5's metal fix with its checks |
| `signoff/`, `designs/` | sign-off configurations of each level and release, locked limits, open items |
| `eco/` | release 1.2's patches on the frozen RTL, benches, case table and open items; `eco/metal/` release 1.5's patches, edit table, gate budget and the spares that a fix cannot take |
| `runs/` | run index, a record of each run that decided something, and the release notes |
| `tools/` | synthesis script, the tool-specific make includes and hooks, and the tools page |
