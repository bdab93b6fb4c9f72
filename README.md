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

The picture is the routed top level of release 1.1 (`make readme-picture`),
with the slices as their abstracts and the supply straps hidden. The hub
between the slice rows is filled with its routes, mostly on Metal5; the record
SRAM at its west end and the shifter's region at its centre lie under them.
Release 1.2 adds 152 cells to the hub, removes 14 and changes no pin; where
the new cells lie is shown in its run record (runs: Release 1.2 ECO).
Release 1.3's slice clock tree is pictured in its run record (runs: Slice
clock tree by region).

**Release 1.3 rebuilds the slice's clock tree by region.** Over an SRAM
strip only Metal5 is free, east to west, so a clock net drawn across a
strip was routed round it, and release 1.1's slice spread its clock by
0.531 ns. Release 1.3 builds the tree again on release 1.1's placement from
a trunk down both corridors, with a root for each region that no strip
divides, SRAM branches that lead their capture registers, and a balance on
the detailed routes (physical specification, Slice clock tree by region).
No clock wire crosses a strip, the spread falls to 0.309 ns, the edges
from 0.362 to 0.132 ns, and the mean latency stays within 0.05 ns of the
value that the top's buffers were tuned to, so release 1.2's top stands as
released on the new slice. Two targets of the release stay open in
`signoff/pending`: the spread misses 0.30 ns by 9 ps, and the slice draws
105.8 mW at sign-off where 99.8 mW was asked (release 1.1: 101.9 mW). The
slice passes every other sign-off check (`signoff/slice_region.toml`,
`SIGNOFF OPEN` with the power goal listed), and release 1.2's top passes
sign-off on it (`signoff/evb_region.toml`). Release 1.2 (commit ad01bec)
passed `make signoff` on a clean checkout; release 1.1 (commit a11e065) and
release 1.0 stay buildable from their commits.

## Targets and results

Figures are those of release 1.3: release 1.2's top on the slice with its
clock tree by region (commit 2cb6b8d for the layout, slice DEF sha256
b183d149). The sign-off figures are those of the `slice_region` and
`evb_region` rows of `runs/signoff.csv`, written by `signoff run --record`
on these layouts; the flat figures are those of `make region-scripts` on
the same layouts (runs: Slice clock tree by region). Where release 1.2's
figure differs, it is given in brackets.

| target | specification | measured | from |
|---|---|---|---|
| payload throughput, `sustained` run | 39,660 Mb/s or more | 39,680 Mb/s | bench on the RTL, sign-off of both levels |
| line and branch coverage | 90% | 99.57% of lines, 99.24% of branches | top sign-off |
| mutants caught, whole block | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | top sign-off |
| mutants caught, slice's own draw | 26 of 30 | 27 of 30, 17 of 20 | slice sign-off |
| die area | 7 mm2 or less | 6.795 mm2 (2,971.20 x 2,286.90 um) | `flow/outline.mk`, sign-off goals of both levels |
| aspect ratio | 1.3:1 | 1.299:1 | same |
| slice cells | estimate 26,000, ceiling 52,000 | 18,542 synthesized | slice sign-off |
| top cells | estimate 20,000, ceiling 40,000 | 19,650 synthesized | top sign-off |
| setup and hold, every mode, slow and fast corners, extracted | met, with 0.10 ns of setup and 0.05 ns of hold in hand | slice setup +0.127 ns (recovery of `core_rst_n` +0.095 ns), hold +0.113 ns (+0.214, +0.143); top setup +0.095, hold +0.046 ns (+0.260, +0.101): met, but under the margins at three checks | sign-off of each level |
| flat setup and hold, every mode, slow and fast corners | met | setup +0.087, hold +0.051 ns (+0.209, +0.108), each corner on its own extraction | `make flat-timing` |
| slice clock spread, flops and SRAM clock pins, slow corner | 0.30 ns | 0.309 ns (0.531 ns), open | `make slice-clock` |
| slice mean register latency against the top's tuning, each corner | within 0.05 ns of release 1.1's | +0.037, +0.029, +0.033 ns | `make slice-clock` |
| slice insertion delay and tree edges, slow corner | 2.2 ns, 0.15 ns | 1.593 ns (1.729), 0.132 ns (0.362) | `make slice-clock` |
| clock wires across an SRAM strip | none | none (release 1.1: 2 over a strip, 16 round one) | `make clock-strips` |
| SRAM read paths and paths across regions | the margins above | read +0.127 ns at sign-off; across regions +0.230 ns setup, +0.152 ns hold | slice sign-off, `make slice-clock` |
| slice power, virus window, sign-off | 99.8 mW, 2% under release 1.1's 101.9 mW | 105.81 mW, open; clock group 17.2 mW (13.6), 1,873 tree buffers (1,629), 2,379 hold buffers (2,783) | slice sign-off, `make slice-power-groups` |
| the flow's timing against sign-off's | within 0.10 ns | at most +0.008 ns (slice) and +0.014 ns (top) better than sign-off on the ECO's extraction over the 200 worst endpoints of each check | `make correlate` |
| hand-off timing view against sign-off | within 0.15 ns | at most +0.106 ns better (`trg_bcid[0]`) | `make views-compare` |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off of each level |
| static IR drop at virus power, by level | 1.2% top, 0.4% slice | top 0.70% VDD (8.43 mV), 0.43% VSS (0.68%, 0.43%); slice 0.151% | sign-off of each level |
| static IR drop at 1.25 times virus power, flat, per rail | 24 mV (2%) | 20.27 mV VDD, 18.92 mV VSS (19.36, 17.91 mV) | `make flat-ir` |
| insertion delay and skew of `core_clk`, flat, slow corner | 5.1 ns, 0.7 ns | 4.111 ns, 0.474 ns (4.220, 0.583 ns) | `make clock-latency` |
| power, `virus` and `sustained` runs, typical corner | | 459.7 and 417.7 mW (442.9 and 401.9 mW): slice 107.5 mW, top 29.8 mW | `make power-runs` |
| memory BIST on the routed netlists | `bist_done` at 5,159 edges, every placed fault caught, a collar that makes no compares read as failed | as specified on the new slice's netlists | `make bist` |
| ECC errors placed in the SRAM models | corrected word at the ports, counters as specified | passed on the RTL and the routed netlists | `make ecc` |

The IR virus map below is that of `make flat-ir` on release 1.3's layouts
(in the copy of `make region-scripts`), at 1.25 times power; the hot spots
of the drop and how they were cleared are in `runs/` (IR hot spots).

![Flat drop of the virus run at 1.25 times power, release 1.3](runs/ir_virus_release13.png)

Open, with their records in `runs/` and `signoff/pending`: the slice's
spread misses its 0.30 ns by 9 ps, since the padding buffers part the
regions in steps of about 0.15 ns and the SRAM clock pins lead their
captures for the read paths' margin; the slice draws 105.81 mW at sign-off
against the 99.8 mW asked, 3.9 mW more than release 1.1's, most of it in
the tree's 805 leaves, and three sizings of the tree came no lower than
101.5 mW without spoiling its spread and latency. Three checks pass
sign-off but lack the timing specification's margins: the recovery of
`core_rst_n` in the slice (+0.095 ns, through a 2.6 ns buffer chain round
the strips), and at the top the trigger record's path to the BIST
controller (+0.095 ns setup) and `tx3_ready` into slice 3 (+0.046 ns hold),
where the new slice's views read input pins with up to 50 fF more wire and
a later capture clock. The hand-off view of the top reads the east output
budgets 0.22 ns lower than on release 1.2 (-0.110 ns at `tx1_data[7]` with
budget drivers, where sign-off reads +0.355 ns), since the slice's output
registers are clocked later in the new tree. Unchanged from release 1.2:
the east-edge drop spots set by their distance from the taps, the flat drop
model without the chip's TopMetal2 and package, the router's 767 nets
rerouted around release 1.2's changed ones, and sign-off's reading of
output budgets from the reference register's late arrival, about 0.22 ns
better than the router's (`make correlate-reference`).

`CONTEXTS` is 8, the value that came nearest 124,000 cells as placed at the
first synthesis. The first full pass left the die at 7.85 mm2, with the
SRAMs counted into the 62%; the outline now sizes each slice at 62%
standard-cell utilization of its placeable area (see the physical
specification, Outline, and the design review, rows 14 to 18).

## RTL freeze

The RTL is frozen at commit ec0822e, the last commit that changed `rtl/`. The
first full pass of both levels to GDS and through sign-off, and the closure
at the new outline, called for no RTL change. A later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit.

Release 1.3 changes neither `rtl/` nor the patches of release 1.2: its
slice is release 1.1's synthesis with a new clock tree.

Release 1.2 leaves `rtl/` as it is. Its change, for the BIST bench's
failing case of a fault behind a held-off collar (`signoff/pending` of
release 1.1), is the patch `eco/evb_bist_ctrl.sv.patch`, with patches on
the BIST bench, its case table, sign-off's bench and the pending list
beside it. `make` applies them to copies in `build/eco/src` and
`build/eco/root`, so that the frozen files still rebuild release 1.1's
layouts byte for byte.

## Build and test

The test command, which CI runs, is:

    make ci

It runs sign-off's design and bench checks on the design as it stands
(release 1.2's patched RTL, `make bench-eco`), release 1.1's slice and top
through placement, clock tree, routing, ECO and GDS, on which release 1.2's
top is made (`make eco-evb`) with its patch's faulty case, then release
1.3: the slice with its clock tree by region from release 1.1's placement
through routing to its views (`make views-region`), sign-off's routed and
frozen checks on it, the slice's clock checks (wires against the strips,
spread, latency, edges and leads by corner) and the power groups of both
slices, each with its faulty case, release 1.2's top streamed and timed on
the new slice (`make region-top`) with sign-off's routed checks, and in the
patched copy of release 1.3 the equivalence of the new slice netlist with
its RTL, the scan shift through the slice's chains, memory BIST on the
routed netlists and the flat clock with its faulty case, and the copy's own
faulty cases. The released checks that release 1.3 does not need (release
1.1's routed checks, flat runs, views and correlation) run in `make signoff`
of their release. A run from a clean clone of commit 54a24a9 passed in 29
minutes on 8 threads (1,764 s), beside a sign-off run of the top on 7 other
cores; the new slice's build to its views took 183 s of it and the release
1.3 steps 801 s. The new slice came out the same, byte for byte, as the
working build's (DEF sha256 b183d149). A second clean clone, of commit
f244157, whose later commits change documents and records only, passed in
30 minutes (1,814 s) with nothing else on the machine.

`make signoff` builds release 1.3 from a clean build: release 1.1's
layouts of both levels and release 1.2's top, which release 1.3 stands on,
the new slice to its views with its clock checks and power groups, the
slice and the top signed off with their own configurations (`make
signoff-region signoff-region-top`), and then the project's own scripts on
the new layouts in the patched copy (`make region-scripts`): the slice's
equivalence and scan shift, flat timing across the levels, the flat clock
insertion delay and skew, the power runs and the flat drop, the scan shift
through every chain of the top, the four-state reset simulation, the
equivalence of the top, memory BIST, the ECC bench, the hand-off views
(into `build/region/root/build/views`) held against flat timing and
sign-off, and the correlation of the flow's timing with sign-off's. Results
go to `build/`. The sign-off command is the project's sign-off, and only
its `SIGNOFF PASS` signs a level off; the scripts cover what it does not
measure (see the specification and `runs/`).

The project needs the installed `signoff` command (the sign-off of this
project), OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator, KLayout, the
IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and roles are listed in
[tools/README.rst](tools/README.rst).

## Releases

| release | commit | `make signoff` on a clean checkout | top setup / hold | slice setup / hold | flat setup / hold | flat drop, judged |
|---|---|---|---|---|---|---|
| 1.3 | 2cb6b8d (layout) | not run; the new slice of CI's clean clone of commit 54a24a9 is the same byte for byte as the signed-off one; `SIGNOFF OPEN` at both levels (the slice's power goal) | +0.095 / +0.046 ns | +0.095 / +0.113 ns | +0.087 / +0.051 ns, each corner on its own extraction | 20.27 mV |
| 1.2 | ad01bec | passed in 62 minutes, `SIGNOFF PASS` of the slice as released and of the ECO's top | +0.260 / +0.101 ns | +0.214 / +0.143 ns | +0.209 / +0.108 ns, each corner on its own extraction | 19.36 mV |
| 1.1 | a11e065 | passed in 59 minutes, `SIGNOFF PASS` at both levels | +0.261 / +0.083 ns | +0.214 / +0.143 ns | +0.209 / +0.085 ns, each corner on its own extraction | 19.36 mV |
| 1.0 | a8d4080 | passed in 51 minutes, `SIGNOFF PASS` at both levels | +0.006 / +0.120 ns | +0.173 / +0.067 ns | +0.209 / +0.131 ns, nominal wires | 19.67 mV |

Release 1.3 rebuilds the slice's clock tree by region on release 1.1's
placement and signs release 1.2's top off again on it. Its sign-off runs and
project scripts ran in the working build at the commits named in the
records; the slice that CI's clean clone built was the same byte for byte.
A `make signoff` of release 1.3 on a clean checkout has not been run. The
slice's sign-off is `SIGNOFF OPEN` with the power goal listed, every other
check passing, and the top's is `SIGNOFF OPEN` with only `levels` open,
which follows from the slice. Against release 1.2 the slice's clock spread
falls from 0.531 to 0.309 ns, its power rises from 101.9 to 105.8 mW, and
the top's setup and hold fall to +0.095 and +0.046 ns.

Release 1.2 is commit ad01bec. `make signoff THREADS=14 PNR_THREADS=8` on a
clean checkout of it passed in 3,692 s: release 1.1's layouts rebuilt, the
slice signed off as released, the ECO of the top made and signed off with
`SIGNOFF PASS evb_eco` (record 18 of 18), and every project script passing
on the ECO's layout; the ECO's layout, views and hand-off set are the same,
byte for byte, as those of the working build whose sign-off wrote the
record (runs: Release run). Against release 1.1 it changes the function of
the top alone: the BIST controller's closing step makes a collar that
compares nothing read as failed, so the fault behind a held-off collar is
now caught, and `bist_done` rises at 5,159 edges instead of 5,142. The ECO
adds 152 cells to the top and removes 14, moves and resizes none, and
reroutes 767 nets; it also repaired the top's hold to the 0.103 ns that
its correlation asks, which took the top's hold from +0.083 to +0.101 ns.
Sign-off's own bench now catches mutants 1 and 104, which survived release
1.1. Its hand-off set lands in `build/eco/root/build/views`.

Release 1.1 is commit a11e065. `make signoff THREADS=14 PNR_THREADS=8` on a
clean checkout of it passed in 3,513 s, with `SIGNOFF PASS` at both levels
and every project script passing; its layouts, views and figures are the
same, byte for byte, as those of the working build whose sign-off wrote
`runs/signoff.csv` (runs: Release run). Against release 1.0 it changes the
flow, not the RTL: the flow's extraction now takes the technology LEF's via
resistance, which the platform's RC script had cut to a tenth, and the ECO
reads the constraints on its extracted wires, so the ECO, the hand-off
views and the flat runs agree with sign-off (`make correlate`); each
trigger input has a buffer beside its pin and a repeater at the hub, the
monitor counters' gated clocks are delayed by one buffer, the ECO's margins
are derived from the correlation, the flat runs read each corner's own
extraction and sign-off's reference registers, a third list of stacks
treats the hub's drop spots, and `make views-compare`, `make ecc` and `make
correlate` hold the views to sign-off, place ECC errors and measure the
correlation. The top's worst setup went from +0.006 ns (at the trigger
inputs) to +0.261 ns (the record SRAM's read; the trigger inputs now have
+0.292 ns), and its worst hold from +0.120 to +0.083 ns, which still leaves
the 0.05 ns that the specification asks.

Release 1.0 is commit a8d4080, with the layouts of the clean build of commit
0e78c4e. `make signoff THREADS=14 PNR_THREADS=8` on a clean checkout of it
passed in 51 minutes, `SIGNOFF PASS` at both levels. Every release stays
buildable: check out the commit and run the same command; the hand-off set
of releases 1.0 and 1.1 lands in `build/views/evb` and `build/views/slice`,
as the integration notes of that commit describe. Run again from a clean checkout after
release 1.1, release 1.0 built to GDS at both levels and passed every
project script and every sign-off check but `lock` (and, at the top,
`levels`, which follows from the slice): the locked limits gained the
outline goals after that release, so its copy of them no longer matches
the lock (runs: Release run, Release 1.0 rebuilt).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst` with its timing and physical sections), interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file; `evb_pkg.sv` holds `CONTEXTS` |
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model, case files and model tests |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/`, `scripts/` | floorplan generator, layout hooks and make fragments, the floorplan and scan check, flat timing, clock, power and drop scripts, the ECO of release 1.2 (patch, edits, picture), and release 1.3's slice clock tree by region (`flow/slice/clock_*.tcl`, `flow/region*.mk`) with its clock checks, power groups and picture |
| `signoff/`, `designs/` | sign-off configuration of both levels, of release 1.2's top (`evb_eco`) and of release 1.3's slice and top (`slice_region`, `evb_region`), locked limits, open items |
| `eco/` | release 1.2's patches on the frozen RTL, benches, case table and open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | synthesis script, the tool-specific make includes and hooks, and the tools page |
