Sign-off run of the routed top
==============================

The routed top of commit 1973fef, with the four copies of the routed slice
of the same commit as hardened blocks, was signed off in full with
``signoff run signoff/evb.toml -j 14 --record``, on the DEF, GDS and
netlist of ``make final-evb``. It took 25.7 minutes, most of it in DRC
(1,535 s). The slice's own full run, which the top's LVS and levels checks
read, passed before it (Sign-off run of the routed slice).

Runs before this one
--------------------

- On the layout before commit 79b30eb, the full run failed in slack
  (hold in ``shift`` at the fast corner, -0.006 ns from ``bist_mode``) and
  in electrical (slew of 2.97 ns in ``reg_clk``'s tree). Both causes and
  their fixes are in Clock trunk, routing and ECO of the top.
- A first full run on the layout of commit 1973fef was started while the
  slice's own full run was still going. Its LVS check stopped with an
  error (``inside/evb_slice: nothing shows that this macro is clean``),
  since the slice's report was not yet written, and the run was stopped
  during DRC. The run below was started after the slice's run had passed.

Result
------

::

    PASS  slack        69 of 69 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  clocks       24 of 24 items passed, 174 s
    PASS  power        4 of 4 items passed, 301 s
    PASS  routing      6 of 6 items passed, 421 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  lvs          11 of 11 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 656 s
    PASS  drc          3 of 3 items passed, 1535 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 7.8495e+06 (at most 7e+06) [open: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN evb (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Every check passes but the die-area goal, which stands in
``signoff/pending`` with its figure; the top is therefore not signed off.
The figures went to ``runs/signoff.csv``.

.. list-table:: Sign-off figures of the top, layout of commit 1973fef
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func`` and ``bist`` (ns)
     - +0.178, ``u_reg_port.access_addr[8]`` to ``core_read_data[0]``
   * - hold slack, fast corner, every mode (ns)
     - +0.074, ``scan_in[18]`` to ``u_bist_ctrl.slice_fail_seen[23]``
   * - setup slack, ``shift``, slow corner (ns)
     - +24.017
   * - port register skew, slow corner (ns)
     - ``core_clk`` 0.048, ``reg_clk`` 0.008
   * - worst register clock slew, typical corner (ps)
     - 81 (limit 150)
   * - static drop at virus power, top's share
     - VDD 8.57 mV (0.714%), VSS 3.84 mV (0.32%), limit 1.2%
   * - power, virus run (mW)
     - 428.2, each slice counted with its own run's 98.78 mW
   * - coverage, lines and branches
     - 99.71%, 99.42%
   * - mutants, all and control
     - 26 of 30, 17 of 20
   * - die area (um2)
     - 7,849,519 (limit 7,000,000), open
   * - standard-cell area (um2), signal wire (m)
     - 492,922, 4.00

The worst VDD spot of sign-off's drop is a leaf buffer of the trunk's
tree in the hub (``clkbuf_leaf_220_core_clk_trunk_5_out`` at 1,507.16,
1,051.29 um), and the worst VSS spot a hold buffer at the hub's east end.
Sign-off solves the drop with ideal supplies at the six feed points of each
rail; the flat drop with the slices' own grids is in Power of the bench
runs and the flat static drop.

What was not checked
--------------------

The record SRAM is a black box in DRC and LVS, and each slice is checked
at its edge here and inside by its own run. Density was not checked, since
neither level has metal fill. The run's hold slack comes from the slices'
Liberty views, not from flat timing; flat timing of both levels is in
Flat timing of the routed levels.

Layout at the new outline
-------------------------

``signoff run signoff/evb.toml -j 12 --record`` on the routed top of commit
b0e6967, a build whose floorplan and placement had read older constraints
(runs: Slice at the new outline, Clean build) (die 2,971.20 x 2,286.90 um, feed points of commit 8d51065 at W/6,
W/2 and 5W/6 of the new bars), after the slice's own sign-off of commit
99ad893 had passed: 30 checks, SIGNOFF PASS in 26 minutes, with
``goals.die_area_um2`` met. An earlier start of the same run stopped at LVS,
because the slice's sign-off had not yet finished, and the top's LVS takes
the slice as a black box only once the slice's own run has passed::

    ERROR lvs          11 of 12 items passed, 546 s
            error inside/evb_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The run that passed::

    PASS  lvs          11 of 11 items passed, 652 s
            note: black boxes, not checked inside: evb_slice (passed in /var/cache/evb-build/signoff/slice/report.json)
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS evb: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Sign-off figures, layout of commit b0e6967
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func`` and ``bist`` (ns)
     - +0.172, record SRAM read ``u_trigger_record.u_record`` to ``record[39]``
   * - hold slack, fast corner, every mode (ns)
     - +0.123, ``rx1_data[46]`` to ``u_slice1/rx_data[46]``
   * - setup slack, ``shift``, slow corner (ns)
     - +20.637, ``scan_en`` to ``u_slice3/scan_en``
   * - port register skew, slow corner (ns)
     - ``core_clk`` 0.063, ``reg_clk`` 0.009
   * - worst register clock slew, typical corner (ps)
     - 66 (limit 150)
   * - static drop at virus power, top's share
     - VDD 8.50 mV (0.709%), VSS 5.15 mV (0.429%), limit 1.2%
   * - power, virus run (mW)
     - 433.2
   * - coverage, lines and branches
     - 99.71%, 99.42%
   * - mutants, all and control
     - 26 of 30, 17 of 20
   * - die area (um2)
     - 6,794,800 (limit 7,000,000)
   * - standard-cell area (um2), signal wire (m)
     - 476,710, 3.63

``scan_en`` is timed in ``shift`` since commit 2e00fa4: read with this run's
parasitics and the shift SDC, without the 5% derate, its worst setup path
ends at ``u_slice3/scan_en`` with 20.64 ns to spare at the slow corner and
its worst hold path at a scan enable of the monitor with 0.42 ns at the fast
corner. The worst VDD spot of sign-off's drop is a leaf buffer of the
trunk's tree at the hub's north edge (``clkbuf_leaf_146_core_clk_trunk_5_out``
at 1,403.5, 1,337.63 um), beside the hot spots of the first round (runs: IR
hot spots). The open die-area row has left ``signoff/pending``. The same
limits as before were not checked: density, and the record SRAM inside.

Final layout, clean build
-------------------------

``signoff run signoff/evb.toml -j 14 --record`` on the clean build of
commit 0e78c4e, on the slice signed off from the same build: 30 checks,
SIGNOFF PASS in 28 minutes with ``goals.die_area_um2`` met, figures in
``runs/signoff.csv``. On that build the top had first missed setup by
0.021 ns at ``trg_bcid[8]``, where a 1x buffer drives the record's input
wire across the hub; the ECO's quick extraction read that buffer 0.6 ns
faster than sign-off does, so the ECO took the path as met. With the ECO
aiming at 0.45 ns the path still ends at +0.006 ns, which is the block's
worst setup slack. The register port's inputs got a buffer beside their
pins, since the chip's driver over the central channel reached 2.6 ns of
slew at ``reg_wdata[30]``, over the limit of the buffer behind it::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst input758/A 2.619 ns (at most 2.507)

The run that passed::

    PASS  goals        2 of 2 items passed
    SIGNOFF PASS evb: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Sign-off figures, clean build of commit 0e78c4e
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func`` and ``bist`` (ns)
     - +0.006, ``trg_bcid[8]`` to ``u_trigger_record.trigger_bcid[8]``
   * - hold slack, fast corner, every mode (ns)
     - +0.120, ``u_reg_port.access_wdata[21]`` to a shifter scan input
   * - setup slack, ``shift``, slow corner (ns)
     - +20.327, ``scan_en`` to ``u_slice3/scan_en``
   * - port register skew, slow corner (ns)
     - ``core_clk`` 0.142, ``reg_clk`` 0.003
   * - worst register clock slew, typical corner (ps)
     - 64 (limit 150)
   * - static drop at virus power, top's share
     - VDD 9.14 mV (0.762%), VSS 4.32 mV (0.360%), limit 1.2%
   * - power, virus run (mW)
     - 437.8
   * - coverage, lines and branches
     - 99.71%, 99.42%
   * - mutants, all and control
     - 26 of 30, 17 of 20
   * - die area (um2)
     - 6,794,800 (limit 7,000,000)
   * - standard-cell area (um2), signal wire (m)
     - 526,150, 3.82

The setup slack of +0.006 ns is thin. Its path is an input port whose
budget counts from the registers' mean clock arrival (3.505 ns), while its
register is clocked 0.47 ns earlier at the hub's west end; a change in the
hub moves it either way. The same limits as before were not checked:
density, and the record SRAM inside.
