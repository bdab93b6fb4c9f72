include = "signoff/evb.limits.toml"
design = "designs/evb.json"

[files]
synth = "build/evb/synth/evb_top.v"
def = "build/evb/final/evb_top.def"
gds = "build/evb/final/evb_top.gds"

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
