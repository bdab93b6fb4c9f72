include = "signoff/slice.limits.toml"
design = "designs/slice_rate.json"

# Release 1.6: the slice laid out again by release 1.1's flow from the
# patched reassembly buffer, with release 1.4's spare-cell clusters added
# (the physical specification, Release 1.6)

[files]
synth = "build/rate/tree/build/slice/synth/evb_slice.v"
def = "build/rate/tree/build/spare/slice/final/evb_slice.def"
gds = "build/rate/tree/build/spare/slice/final/evb_slice.gds"

# Against the new run's routed slice after its output-buffer ECO: the
# clusters take only sites that fill held, and every release cell stays
# where and as it was
[frozen]
start = "build/rate/slice/ports/evb_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # added to the clock tree: the spare flops, each on a free-running
    # core_clk leaf with room under the fanout limit of 8
    "spare_*_dff*",
]
reason = "release 1.4's spare-cell clusters are added as an ECO on the new run's routed slice. Fill is removed and placed again around the clusters, so its cells are not compared; neither level holds decap cells. The spare flops join existing clock leaves, which is the only change to the clock tree."

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/slice_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The trigger record's SRAM sits in the top, which the slice's bench runs
# around it
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Port budgets of the slice, derived from the top's in the specification
# (Timing, Port slice). Each holds against the mean clock arrival at the
# slice's own registers.

# Scan shift: the top's test share of 20 % and the route across the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Test pins in the other modes, alike
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Link receiver: the west edge's 2.5 ns and up to 1.5 mm across the hub
[[timing.port]]
name = ["rx_*"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Serializer: the east edge's 2.8 ns and up to 1.5 mm across the hub
[[timing.port]]
name = ["tx_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Synchronized reset from the top's synchronizer in the hub
[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Hub: one hop of about 1 mm to or from a register of the top
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low until the layout stitches the chains"

# Inputs that the slice reads nowhere
[[allow]]
what = "unread_input"
names = ["rx_flags[1]", "rx_flags[2]", "rx_flags[3]", "rx_flags[4]", "rx_flags[5]", "rx_flags[6]", "rx_flags[7]"]
reason = "the link flags other than the fragment start are ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["trs_record[44]", "trs_record[45]", "trs_record[46]", "trs_record[47]"]
reason = "the trigger record's four spare bits are zero and carry nothing"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or test mux of its own; the pin matches the top's test inputs"

# Size of the spares ECO, written before its first run from the plan's
# counts: 17 clusters of 32 cells, and the router's reroutes at release
# 1.2's 1.6 nets a new pin with headroom for the wires across the clusters'
# Metal1 (the design review, release 1.4, finding 25)
[[goal]]
figure = "cells_added"
min = 544
max = 544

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
max = 2200

# Power held to release 1.4's: at most 0.5 % over the slice's 102.18 mW,
# sign-off's power_mw of release 1.4's slice (runs/signoff.csv), rounded down
[[goal]]
figure = "power_mw"
max = 102.69
