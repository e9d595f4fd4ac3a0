include = ["signoff/sagaing_pre_160.limits.toml", "signoff/sagaing_pre.common.toml", "signoff/sagaing_pre.rtl.toml"]
design = "build/grade/design.json"

[files]
synth = "build/grade/flow/synth/sagaing_pre.v"
def = "build/grade/flow/final/sagaing_pre.def"
gds = "build/grade/flow/final/sagaing_pre.gds"

# MODES
# The grade's period and bound are set in a file read ahead of each mode's
# own constraints.
[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_160.sdc", "constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_160.sdc", "constraints/sagaing_pre_shift.sdc"]

# RELEASE 1.1 HELD
# The grade replaces release 1.1 in the chip, so its boundary is that of
# release 1.1's routed layout. Everything inside the outline is laid out
# afresh.
[frozen]
start = "build/eco/final/sagaing_pre.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 160 MHz grade is a drop-in replacement for release 1.1: same ports, pin shapes and places, pin order and outline"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/grade_160/sagaing_pre.lef"
built = "build/grade/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/grade_160/sagaing_pre_slow.lib"
built = "build/grade/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/grade_160/sagaing_pre_fast.lib"
built = "build/grade/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/grade_160/sagaing_pre_shift_slow.lib"
built = "build/grade/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/grade_160/sagaing_pre_shift_fast.lib"
built = "build/grade/views/sagaing_pre_shift_fast.lib"
