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

**Both levels are signed off.** The slice and the top are routed to GDS and
pass sign-off in full (`SIGNOFF PASS`), in the modes `func`, `shift` and
`bist`, on the outline of 2,971.20 x 2,286.90 um (6.795 mm2). The project's
own scripts pass on the same layouts. Release 1.2 is a functional ECO of
release 1.1's routed top: the BIST controller ends its run with a closing
read, so that a collar that makes no compares reads as failed, where
release 1.1 let a fault behind such a collar pass (specification, Memory
BIST, Closing step). The change is a patch on the frozen RTL in `eco/`,
carried into release 1.1's routed top by `make eco-evb` with every cell of
the release kept in place; the slice is not touched. The top's ECO passes
its own sign-off (`signoff/evb_eco.toml`) with a frozen table against
release 1.1's top, and every project script passes on its layout. Release
1.2 (commit ad01bec, below) passed `make signoff` on a clean checkout and
is the released state; release 1.1 (commit a11e065) and release 1.0 stay
buildable from their commits.

## Targets and results

Figures are those of release 1.2 (commit ad01bec): the top's ECO on
release 1.1, with the slice as released. The top's sign-off figures are
those of the `evb_eco` rows of `runs/signoff.csv`, written by `signoff run
signoff/evb_eco.toml --record` on the ECO's layout; the flat figures are
those of `make eco-scripts` on the same layout (runs: Release 1.2 ECO).
The clean-checkout `make signoff` of the release met them all again on
layouts that were the same byte for byte (runs: Release run). Where
release 1.1's figure differs, it is given in brackets.

| target | specification | measured | from |
|---|---|---|---|
| payload throughput, `sustained` run | 39,660 Mb/s or more | 39,680 Mb/s | bench on the RTL, sign-off of both levels |
| line and branch coverage | 90% | 99.57% of lines, 99.24% of branches (99.71%, 99.42%) | top sign-off |
| mutants caught, whole block | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (26, 18) | top sign-off |
| mutants caught, slice's own draw | 26 of 30 | 27 of 30, 17 of 20 | slice sign-off |
| die area | 7 mm2 or less | 6.795 mm2 (2,971.20 x 2,286.90 um) | `flow/outline.mk`, sign-off goals of both levels |
| aspect ratio | 1.3:1 | 1.299:1 | same |
| slice utilization | 62% | standard cells over the placeable area: 62.0% planned, 66.4% placed, 75.9% routed (with the SRAMs counted, 74.0% of the outline planned, 82.5% routed) | `make check-floorplan` |
| slice cells | estimate 26,000, ceiling 52,000 | 18,542 synthesized | slice sign-off |
| top cells | estimate 20,000, ceiling 40,000 | 19,650 synthesized (19,539) | top sign-off |
| setup and hold, every mode, slow and fast corners, extracted | met, with 0.10 ns of setup and 0.05 ns of hold in hand | slice setup +0.214, hold +0.143 ns; top setup +0.260, hold +0.101 ns (+0.261, +0.083) | sign-off of each level |
| flat setup and hold, every mode, slow and fast corners | met | setup +0.209, hold +0.108 ns (+0.209, +0.085), each corner on its own extraction | `make flat-timing` |
| the flow's timing against sign-off's | within 0.10 ns | ECO extraction and hand-off SPEF at most +0.009 ns (slice) and +0.014 ns (top) better than sign-off over the 200 worst endpoints of each check | `make correlate` |
| hand-off timing view against sign-off | within 0.15 ns | at most +0.106 ns better (`trg_bcid[0]`; +0.111) | `make views-compare` |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off of each level |
| static IR drop at virus power, by level | 1.2% top, 0.4% slice | top 0.68% VDD (8.17 mV), 0.43% VSS; slice 0.164% | sign-off of each level |
| static IR drop at 1.25 times virus power, flat, per rail | 24 mV (2%) | 19.36 mV VDD, 17.91 mV VSS in the default payload order, which is the higher (17.92 mV in the alternating one; sustained 17.73 and 16.36 mV) | `make flat-ir` |
| insertion delay and skew of `core_clk`, flat, slow corner | 5.1 ns, 0.7 ns | 4.22 ns, 0.583 ns (0.585 ns) | `make clock-latency` |
| power, `virus` and `sustained` runs, typical corner | | 442.9 and 401.9 mW (442.8 and 401.8 mW): slice 103.3 and 93.1 mW, top 29.8 mW (29.7 mW) | `make power-runs` |
| memory BIST on the routed netlists | `bist_done` at 5,159 edges (5,142 in release 1.1), every placed fault caught, a collar that makes no compares read as failed | as specified; 33 faults caught on both designs, the one behind a held-off collar included (a listed miss in release 1.1) | `make bist` |
| size of the ECO on release 1.1's top | every cell of the release in place, pins and outline kept | 152 cells added, 14 removed, none moved or resized, 767 nets rerouted | sign-off's frozen table |
| ECC errors placed in the SRAM models | corrected word at the ports, counters as specified | 1,280 single and 6 double errors on the RTL and the routed netlists | `make ecc` |

The IR virus map below is that of `make flat-ir` on the final layouts, at
1.25 times power; the hot spots of the drop and how they were cleared are in
`runs/` (IR hot spots).

![Flat drop of the virus run at 1.25 times power](runs/ir_virus.png)

Open and thin, with their records in `runs/`: the slices' own clock spread (0.534 ns at the slow
corner with the SRAM clock pins) is inside the budget that the timing
specification now derives from the flat limit, 0.55 ns, by 16 ps only,
after two repairs of the routed tree made it worse; the highest spots of
the drop map, at the east edge of the east slices (19.36 mV), are set by
their distance from the taps and got no stacks; the flat drop model leaves
out the chip's TopMetal2 and package; and the router took up 767 nets
around release 1.2's 200 changed ones, as it makes way for new wires (a
route that held the others failed to close). One finding
changes no verdict: sign-off's timer counts each output budget from the
reference register's late clock arrival, so it reads outputs about 0.22 ns
better at the slow corner than the router, which times flat and writes the
views (`make correlate-reference`; worst output +0.383 ns on the router's
reading).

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

It runs sign-off's design and bench checks on both levels (with coverage and
mutants at the top), synthesis of both levels, the slice through placement,
clock tree, routing, ECO and GDS with sign-off's early, constraint, supply,
routing and slack checks on it, then the top on the routed slice's views the
same way to its merged GDS, the floorplan and scan check with its faulty
cases, the flat clock insertion delay and skew with its faulty case, the
power runs and the flat drop with its faulty inputs, the equivalence of each
level's last netlist with its RTL, memory BIST with placed faults, and the
hand-off views with the model held against flat timing and against the
routed checks' slack, the ECC bench, and the correlation of the flow's
timing with sign-off's. For release 1.2 it then runs sign-off's design and
bench checks on the patched design (`make bench-eco`), the ECO of the top
on the routed release (`make eco-evb`) with its patch's faulty case,
sign-off's routed and frozen checks on the ECO's layout, and in the patched
copy the equivalence of the ECO's netlist with the patched RTL, memory BIST
on the patched RTL and the ECO's routed netlists, and the copy's own faulty
cases. A run from a clean clone of commit 884ee6b passed in 38 minutes on
8 threads (2,309 s) with nothing else on the machine, the release 1.2 steps
taking 330 s of it; release 1.1's steps alone had passed in 33 minutes
(1,988 s) on a clean clone of commit e757a2d.

`make signoff` builds release 1.2 from a clean build: release 1.1's
layouts of both levels, the slice's sign-off as released with its
equivalence and scan shift, the ECO of the top (`make eco-evb`), the ECO's
top signed off with its own configuration (`make signoff-eco`), and then
the project's own scripts on the ECO's layout in the patched copy (`make
eco-scripts`): flat timing across the levels, the flat clock insertion
delay and skew, the power runs and the flat drop, the scan shift through
every chain, the four-state reset simulation, the equivalence of the top,
memory BIST, the ECC bench, the hand-off views (into
`build/eco/root/build/views`) held against flat timing and sign-off, and the
correlation of the flow's timing with sign-off's. Results go to `build/`.
The sign-off command is the project's sign-off, and only its `SIGNOFF PASS`
signs a level off; the scripts cover what it does not measure (see the
specification and `runs/`).

The project needs the installed `signoff` command (the sign-off of this
project), OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator, KLayout, the
IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and roles are listed in
[tools/README.rst](tools/README.rst).

## Releases

| release | commit | `make signoff` on a clean checkout | top setup / hold | slice setup / hold | flat setup / hold | flat drop, judged |
|---|---|---|---|---|---|---|
| 1.2 | ad01bec | passed in 62 minutes, `SIGNOFF PASS` of the slice as released and of the ECO's top | +0.260 / +0.101 ns | +0.214 / +0.143 ns | +0.209 / +0.108 ns, each corner on its own extraction | 19.36 mV |
| 1.1 | a11e065 | passed in 59 minutes, `SIGNOFF PASS` at both levels | +0.261 / +0.083 ns | +0.214 / +0.143 ns | +0.209 / +0.085 ns, each corner on its own extraction | 19.36 mV |
| 1.0 | a8d4080 | passed in 51 minutes, `SIGNOFF PASS` at both levels | +0.006 / +0.120 ns | +0.173 / +0.067 ns | +0.209 / +0.131 ns, nominal wires | 19.67 mV |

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
| `flow/`, `scripts/` | floorplan generator, layout hooks and make fragments, the floorplan and scan check, flat timing, clock, power and drop scripts, and the ECO of release 1.2 (patch, edits, picture) |
| `signoff/`, `designs/` | sign-off configuration of both levels and of release 1.2's top (`evb_eco`), locked limits, open items |
| `eco/` | release 1.2's patches on the frozen RTL, benches, case table and open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | synthesis script, the tool-specific make includes and hooks, and the tools page |
