include = ["signoff/sagaing_pre_spare.limits.toml", "signoff/sagaing_pre.common.toml"]
design = "$design"

# TRIAL METAL FIX
# Not released: release 1.4 with a sticky flag of ERROR answers in ERRORS
# bit 4 and version 2 in ID, mapped onto the register port's spare cells by
# metal and vias alone.
[vars]
design = "build/release_1_4/trial/design.json"

[files]
synth = "build/release_1_4/trial/synth/sagaing_pre.v"
def = "build/release_1_4/trial/final/sagaing_pre.def"
gds = "build/release_1_4/trial/final/sagaing_pre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_shift.sdc"]

# RELEASE 1.4 HELD
# A metal fix keeps every cell of release 1.4, fill included, in its place.
[frozen]
start = "build/release_1_4/final/sagaing_pre.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only fix on release 1.4 changes wires and vias and no cell"
