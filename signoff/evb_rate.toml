include = "signoff/evb.limits.toml"
design = "designs/evb_rate.json"

# Release 1.6: release 1.5's routed top over the slice laid out again from
# the patched reassembly buffer, each slice's clock pin taken ahead of its
# delay buffers in metal (the physical specification, Release 1.6)
[files]
synth = "build/metal/synth/evb_top.v"
def = "build/rate/evb/final/evb_top.def"
gds = "build/rate/evb/final/evb_top.gds"

# Against release 1.5's routed top: no cell is added, moved or resized, and
# only the wiring up to Metal5 may change
[frozen]
start = "build/metal/evb/final/evb_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.6 lays the slice out again, and the new slice takes its clock later than release 1.4's, so each slice's clock pin is taken ahead of the five delay buffers that release 1.1's top put before it, or for slices 2 and 3 ahead of four of them. That is a change of wiring alone: the base layers, ports, pins, outline, every cell's place and the layers above Metal5 stay as they were, and the delay buffers stay with no load. The clock tree changes by those four connections."

[[mode]]
name = "func"
sdc = ["constraints/evb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/evb_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The hardened port slice of release 1.6, placed four times, and its own
# sign-off run
[[macro]]
name = "evb_slice"
lef = "build/rate/tree/build/spare/slice/final/evb_slice.lef"
gds = "build/rate/tree/build/spare/slice/final/evb_slice.gds"
lib = { slow = "build/rate/tree/build/spare/slice/final/evb_slice_slow.lib", typical = "build/rate/tree/build/spare/slice/final/evb_slice_typ.lib", fast = "build/rate/tree/build/spare/slice/final/evb_slice_fast.lib" }
report = "build/signoff/slice_rate/report.json"

# The chip's TopMetal2 taps land on the bars at W/6, W/2 and 5W/6 of the
# north and south edges (Physical specification, Power grid)
[power]
sources.VDD = [["TopMetal1", 489.2, 5.25], ["TopMetal1", 1479.6, 5.25], ["TopMetal1", 2470.0, 5.25],
               ["TopMetal1", 489.2, 2281.65], ["TopMetal1", 1479.6, 2281.65], ["TopMetal1", 2470.0, 2281.65]]
sources.VSS = [["TopMetal1", 501.2, 15.75], ["TopMetal1", 1491.6, 15.75], ["TopMetal1", 2482.0, 15.75],
               ["TopMetal1", 501.2, 2271.15], ["TopMetal1", 1491.6, 2271.15], ["TopMetal1", 2482.0, 2271.15]]

# Register port: request and acknowledge levels into two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.ack"]
reason = "four-phase request and acknowledge levels of the register port"

# Register port: words held around the request and the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.core_read_data"]
reason = "held from the request until the acknowledge, and taken only after the synchronized level has stayed high for three cycles"

# Resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each reset is released through a two-stage synchronizer in its own clock domain"

# Scan shift: test_mode bypasses both reset synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset pins drive the registers directly, so that the tester controls reset while the chains shift"

# Scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low until the layout stitches the chains"

# The reassembly buffer without the mend: the sustained and lengths runs
# must fail
[[fault]]
name = "rate_no_mend"
patch = "tests/faults/rate_no_mend.patch"
build = "make rate-src"
fails = "bench"

# Size of the edit, written from the committed edit table before the first
# sign-off run: no cell added, removed, moved or resized, and no more
# rerouted nets than the 8 nets that the table touches
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# Power held to release 1.5's: at most 0.5 % over the top's 442.251 mW,
# sign-off's power_mw of release 1.5's top (runs/signoff.csv), rounded down
[[goal]]
figure = "power_mw"
max = 444.46
