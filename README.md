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

The picture is the routed top level of commit 1973fef (`make readme-picture`),
with the slices as their abstracts and the supply straps hidden. The hub
between the slice rows is filled with its routes, mostly on Metal5; the record
SRAM at its west end and the shifter's region at its centre lie under them.

**The block is not signed off.** Both levels are routed to GDS and run
through sign-off in full, in the modes `func`, `shift` and `bist`. The slice
passes every check. The top passes every check but its die area, 7.85 mm2
against 7 mm2, which stands open in `signoff/pending`. The RTL is frozen
(below).

## Targets and results

Figures of the full sign-off runs are those of `runs/signoff.csv`, written by
`signoff run --record` on the layouts of commit 1973fef; the flat scripts ran
on the same layouts.

| target | specification | measured | from |
|---|---|---|---|
| payload throughput, `sustained` run | 39,660 Mb/s or more | 39,680 Mb/s | bench on the RTL, slice sign-off |
| bench runs on the RTL | 12 pass | 12 pass | same |
| line and branch coverage | 90% | 99.71% of lines, 99.42% of branches | same |
| mutants caught, whole block | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | top sign-off |
| mutants caught, slice's own draw | 26 of 30 | 27 of 30, 17 of 20 | slice sign-off |
| die area | 7 mm2 or less | 7.85 mm2 (3,199.68 x 2,453.22 um) | `flow/outline.mk`; open |
| aspect ratio | 1.3:1 | 1.30:1 | same |
| slice utilization | 62% | 61.9% planned, 64.4% placed, 67.8% routed | `make check-floorplan` and the routed database |
| slice cells | estimate 26,000, ceiling 52,000 | 18,542 synthesized, 28,167 routed | slice sign-off |
| top cells | estimate 20,000, ceiling 40,000 | 19,539 synthesized, 28,555 routed | top sign-off and the routed database |
| setup and hold, every mode, slow and fast corners, extracted | met | slice setup +0.080, hold +0.103 ns; top setup +0.178, hold +0.074 ns | sign-off of each level |
| flat setup and hold, every mode, slow and fast corners | met | setup +0.121, hold +0.113 ns (`runs/`: Flat timing of the routed levels) | `make flat-timing` |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off of each level |
| static IR drop at virus power, by level | 1.2% top, 0.4% slice | top 0.71% VDD (8.57 mV), 0.32% VSS; slice 0.137% VDD, 0.136% VSS | same |
| static IR drop at 1.25 times virus power, flat, per rail | 24 mV (2%) | 19.43 mV VDD, 18.67 mV VSS (18.62 and 18.18 mV with the alternating payload order) | `make flat-ir`, `make flat-ir-order` |
| insertion delay and skew of `core_clk`, flat, slow corner | 5.1 ns, 0.7 ns | 3.29 ns, 0.44 ns | `make clock-latency` |
| power, `virus` and `sustained` runs, typical corner | | 427.8 mW and 390.2 mW (slice 99.4 and 90.1 mW, top 30.1 mW) | `make power-runs` |

`CONTEXTS` is 8, the lowest value the architecture allows, because at 62%
utilization the outline passes 7 mm2 even there. Three attempts at the die area
are recorded in runs/: fewer contexts, clock-gate inference in synthesis, and a
lower hub. Open items stand in `signoff/pending` with their figures.

## RTL freeze

The RTL is frozen at commit ec0822e, the last commit that changed `rtl/`. The
first full pass of both levels to GDS and through sign-off called for no RTL
change. A later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit.

## Build and test

The test command, which CI runs, is:

    make ci

It runs sign-off's design and bench checks on both levels (with coverage and
mutants at the top), synthesis of both levels, the slice through placement,
clock tree, routing, ECO and GDS with sign-off's early, constraint, supply,
routing and slack checks on it, then the top on the routed slice's views the
same way to its merged GDS and hand-off views, the floorplan and scan check,
the flat clock insertion delay and skew with its faulty case, the power runs
and the flat drop with its faulty inputs, and the equivalence of each level's
last netlist with its RTL. A run from a clean clone of commit 2f462b8 took
20 minutes on 8 threads, and its routed DEF files of both levels were the
same, byte for byte, as those of the layouts recorded here.

`make signoff` rebuilds every level from a clean build, runs the whole
sign-off of each, and then the project's own scripts: flat timing across the
levels, the flat clock insertion delay and skew, the flat drop, the scan
shift through every chain, the four-state reset simulation and the
equivalence checks. Results go to `build/`. On commit 0cd1aea it passed in
51 minutes with `THREADS=14 PNR_THREADS=8`: the slice ends `SIGNOFF PASS`,
and the top `SIGNOFF OPEN` on its die area. The sign-off command exits 0 for
an item that stands in `signoff/pending`, so the target passes while the
top is not signed off. The sign-off command is the
project's sign-off, and only its `SIGNOFF PASS` signs a level off; the scripts
cover what it does not measure (see the specification and `runs/`).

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
| `flow/`, `scripts/` | floorplan generator, layout hooks and make fragments, the floorplan and scan check, flat timing, clock, power and drop scripts |
| `signoff/`, `designs/` | sign-off configuration of both levels, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | synthesis script, the tool-specific make includes and hooks, and the tools page |
