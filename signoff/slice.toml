include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/synth/evb_slice.v"
def = "build/slice/final/evb_slice.def"
gds = "build/slice/final/evb_slice.gds"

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
