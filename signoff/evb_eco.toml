include = "signoff/evb.limits.toml"
design = "designs/evb_eco.json"

# Release 1.2: the functional ECO of the top on release 1.1's routed layout
# (the timing specification, Memory BIST; runs: Release 1.2 ECO). The slice
# is used as released.
[files]
synth = "build/eco/evb/synth/evb_top.v"
def = "build/eco/evb/final/evb_top.def"
gds = "build/eco/evb/final/evb_top.gds"

# Against release 1.1's routed top: ports, pins, outline and the clock tree
# kept, and no cell of the release moved
[frozen]
start = "build/evb/final/evb_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # removed: the released next-state logic of the changed registers that
    # nothing else reads (scripts/eco_patch.py, its summary lists them)
    "_17082_", "_17083_", "_17101_", "_31526_", "_31527_",
    "rebuffer10542", "rebuffer10543", "rebuffer68013", "rebuffer68014", "rebuffer68015",
    "rebuffer68115", "rebuffer68116", "rebuffer68485", "rebuffer68486",
    # added to the clock tree: the controller's two new registers, each on a
    # leaf of the changed registers that has room under the fanout limit of 8
    "u_bist_ctrl.closing$_DFFE_PP0P_", "u_bist_ctrl.record_rose$_DFFE_PP0P_",
]
reason = "release 1.2's functional ECO of the BIST controller removes the released logic of its changed registers and adds two registers to the clock tree; new cells are not start cells and need no entry, and no start cell moves or changes size"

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

# The hardened port slice, placed four times
[[macro]]
name = "evb_slice"
lef = "build/slice/final/evb_slice.lef"
gds = "build/slice/final/evb_slice.gds"
lib = { slow = "build/slice/final/evb_slice_slow.lib", typical = "build/slice/final/evb_slice_typ.lib", fast = "build/slice/final/evb_slice_fast.lib" }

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

# Size of the ECO, from the frozen comparison with release 1.1's top: the
# controller's new and resized logic, its repair, and the nets that the
# router took up again around them (runs: Release 1.2 ECO)
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800
