include = "signoff/sagaing_pre.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sagaing_pre.v"
def = "build/flow/final/sagaing_pre.def"
gds = "build/flow/final/sagaing_pre.gds"

[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
