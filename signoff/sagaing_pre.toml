include = ["signoff/sagaing_pre.limits.toml", "signoff/sagaing_pre.common.toml", "signoff/sagaing_pre.rtl.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/sagaing_pre.v"
def = "build/flow/final/sagaing_pre.def"
gds = "build/flow/final/sagaing_pre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_shift.sdc"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release_1_0/sagaing_pre.lef"
built = "build/flow/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/release_1_0/sagaing_pre_slow.lib"
built = "build/flow/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/release_1_0/sagaing_pre_fast.lib"
built = "build/flow/views/sagaing_pre_fast.lib"
