include = "signoff/evb.limits.toml"
design = "designs/evb_rate.json"

# Release 1.7: release 1.6's routed top with an antenna diode beside each
# gate that a slice drives and beside each input pin of the hub's SRAM
# (the physical specification, Antenna protection), over release 1.6's slice
[files]
synth = "build/metal/synth/evb_top.v"
def = "build/antenna/evb/final/evb_top.def"
gds = "build/antenna/evb/final/evb_top.gds"

# Against release 1.6's routed top: the diodes take only sites that fill
# held, and every release cell but the two resized inverters stays where
# and as it was
[frozen]
start = "build/rate/evb/final/evb_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # resized by the ECO, and shifted one site (0.48 um) west to fit size 2
    "rebuffer6733",
]
reason = "release 1.7 adds antenna diodes to release 1.6's routed top as an ECO: fill is removed and placed again around them, so its cells are not compared, and the nets that gained a diode are routed anew. A second ECO on the routed database gives two inverters of the record compare size 2, one of them shifted by one site. Every other release cell keeps its place and size, and the clock tree is unchanged."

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

# Size of the edit: no cell added or removed, the two inverters of
# the resizing ECO resized, one of them moved one site, and at most 2,100
# rerouted nets (2,050 in the layout that sign-off judged). Sign-off counts
# the diodes, like fill, as no cells, so the frozen table compares the logic
# cells alone; the final stage of flow/top_antenna.mk holds the layout to
# the plan's diodes (runs: Release 1.7: antenna diodes at the top)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 2100

# Power held to release 1.6's: at most 0.5 % over the top's 441.645 mW,
# sign-off's power_mw of release 1.6's top (runs/signoff.csv), rounded down
[[goal]]
figure = "power_mw"
max = 443.85
