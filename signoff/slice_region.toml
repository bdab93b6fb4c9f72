include = "signoff/slice.limits.toml"
design = "designs/slice.json"

# Release 1.3: release 1.1's placed slice with its clock tree rebuilt by
# region, then repaired and routed again. Synthesis is release 1.1's.
[files]
synth = "build/slice/synth/evb_slice.v"
def = "build/region/slice/final/evb_slice.def"
gds = "build/region/slice/final/evb_slice.gds"

# Against release 1.1's routed slice, so that the top built on its views
# takes the new slice unchanged
[frozen]
start = "build/slice/final/evb_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tree is built again from release 1.1's placement, so its buffers are new and are legalized among the placed cells, and the repairs after it resize, add and move cells anywhere. Only what the top sees of the slice is kept."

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

# The new tree must save 2 % of release 1.1's 101.9 mW in the same window
# and corner, rounded down (power_mw as release 1.1's sign-off run of the
# slice recorded it, commit a11e065)
[[goal]]
figure = "power_mw"
max = 99.8
