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

The picture is the routed top level of the current flow (`make readme-picture`),
with the slices as their abstracts and the supply straps hidden. The hub
between the slice rows is filled with its routes, mostly on Metal5; the record
SRAM at its west end and the shifter's region at its centre lie under them.

**The block is not signed off.** The port slice is routed to GDS and has
passed every sign-off check but the mutant score of its testbench. The top is
synthesized and placed on the designed floorplan; its clock tree, routing,
hand-off views and sign-off run are the next work.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| payload throughput, `sustained` run | 39,660 Mb/s or more | 39,680 Mb/s | bench on the RTL, commit aafeb0f |
| bench runs on the RTL | 12 pass | 12 pass, 18 s together | same |
| line and branch coverage | 90% | 99.6%, 99.0% | same |
| mutants caught, whole block | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | same |
| mutants caught, slice's own draw | 26 of 30 | 24 of 30 | slice sign-off, commit b54d551; open |
| die area | 7 mm2 or less | 7.85 mm2 (3,199.68 x 2,453.22 um) | `flow/outline.mk`, commit 61b1a89; open |
| aspect ratio | 1.3:1 | 1.30:1 | same |
| slice utilization | 62% | 61.8% planned, 64.6% placed | same |
| slice cells | estimate 26,000, ceiling 52,000 | 18,542 | synthesis at `CONTEXTS` = 8, commit ec0822e |
| top cells | estimate 20,000, ceiling 40,000 | 19,529 | same |
| slice setup and hold, every mode, slow and fast corners, extracted | met | +0.035 ns, +0.018 ns | slice sign-off, commit b54d551 |
| slice DRC, LVS, antennas, routing | clean | clean | same |
| slice static IR drop at virus power | 0.4% | 0.14% (1.64 mV) | same |
| slice clock latency and skew | within the slice's share of 5.1 ns and 0.7 ns | 1.50 ns mean, 0.24 ns | same |
| top placed setup slack, ideal clocks | -0.31 ns or better | -0.02 ns | placement, commit ec0822e |
| top timing, routed, every mode | met | not yet run | |
| static IR drop at 1.25 times virus power, flat | 24 mV (2%) | not yet run | |
| insertion delay and skew, flat | 5.1 ns, 0.7 ns | not yet run (no tree at the top) | |

`CONTEXTS` is 8, the lowest value the architecture allows, because at 62%
utilization the outline passes 7 mm2 even there. Three attempts at the die area
are recorded in runs/: fewer contexts, clock-gate inference in synthesis, and a
lower hub. Open items stand in `signoff/pending` with their figures.

## Build and test

The test command, which CI runs, is:

    make ci

It runs sign-off's design and bench checks on both levels (with coverage and
mutants at the top), synthesis and placement of both levels at full size, the
early sign-off on each placed design, the floorplan and scan check, the slice
through detailed routing to GDS with sign-off's constraint, supply, routing and
slack checks on it, and the equivalence of each level's last netlist with its
RTL.
`make signoff` rebuilds every level from a clean build, runs the whole
sign-off of each, and then the project's own scripts: flat timing across the
levels, the scan shift through every chain, the four-state reset simulation
and the equivalence checks. It fails today at the top, whose clock tree and
routing are not built yet. Results go to `build/`.

The project needs the installed `signoff` command (the sign-off of this
project), OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator, KLayout, the
IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and roles are listed in
[tools/README.rst](tools/README.rst).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst` with its timing and physical sections), interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog, one module per file; `evb_pkg.sv` holds `CONTEXTS` |
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model, case files and model tests |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/`, `scripts/` | floorplan generator, layout hooks and make fragments, the floorplan and scan check |
| `signoff/`, `designs/` | sign-off configuration of both levels, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | synthesis script and the tool-specific make include |
