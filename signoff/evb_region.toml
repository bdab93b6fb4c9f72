include = "signoff/evb.limits.toml"
design = "designs/evb_eco.json"

# Release 1.3: release 1.2's top, the ECO layout as signed off, with the
# slice of release 1.3 beneath it. The top's DEF, netlist and constraints
# are release 1.2's files, copied; its GDS is streamed again with the new
# slice's GDS, and its timing views are made again on the new slice's
# views. There is no [frozen] table: sign-off refuses a start that equals
# the final layout, and here the layout is release 1.2's own.
[files]
synth = "build/eco/evb/synth/evb_top.v"
def = "build/region/evb/final/evb_top.def"
gds = "build/region/evb/final/evb_top.gds"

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

# The hardened port slice of release 1.3, placed four times, and its own
# sign-off run
[[macro]]
name = "evb_slice"
lef = "build/region/slice/final/evb_slice.lef"
gds = "build/region/slice/final/evb_slice.gds"
lib = { slow = "build/region/slice/final/evb_slice_slow.lib", typical = "build/region/slice/final/evb_slice_typ.lib", fast = "build/region/slice/final/evb_slice_fast.lib" }
report = "build/signoff/slice_region/report.json"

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
