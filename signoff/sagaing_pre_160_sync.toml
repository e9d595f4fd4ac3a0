include = ["signoff/sagaing_pre_160.limits.toml", "signoff/sagaing_pre.common.toml", "signoff/sagaing_pre.rtl.toml"]
design = "$design"

# The RTL and bench are release 1.1's with the patches of release 1.2, run at
# the grade's period. The layout is the grade's with seventeen pins moved. A
# metal fix has no synthesis of its own, so equiv holds the routed layout to
# the netlist that the final stage writes and rtl holds it to the patched
# RTL; make grade-sync-equiv proves the two equal again.
[vars]
design = "build/release_1_2/design.json"
final = "build/release_1_2/final"

[files]
synth = "$final/sagaing_pre.v"
def = "$final/sagaing_pre.def"
gds = "$final/sagaing_pre.gds"

# MODES
# The grade's period and bound are set in a file read ahead of each mode's
# own constraints.
[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_160.sdc", "constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_160.sdc", "constraints/sagaing_pre_shift.sdc"]

# SRAM MODELS
# The bench's models of the macros watch the enable and write pins beside
# the kit's behavioural core, so that every simulation checks that they
# change only just after a rising edge of the macro's clock.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/release_1_2/src/tb/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/release_1_2/src/tb/sram_macros.sv"]

# THE GRADE HELD
# A metal-only change keeps every cell of the grade, fill included, with its
# master, place and orientation, and the block's ports, pin shapes and
# outline, which are release 1.1's.
[frozen]
start = "build/grade/flow/final/sagaing_pre.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 1.2 changes the 160 MHz grade in Metal1 to Metal5 and Via1 to Via4 alone, so its base layers are taken as made"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# POWER OF THE GRADE
# Seventeen pins change nets and no clock pin does, so the power stays within
# 0.05 mW of the grade's 33.15 mW (run record R10).
[[goal]]
figure = "power_mw"
min = 33.10
max = 33.20

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release_1_2/sagaing_pre.lef"
built = "build/release_1_2/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/release_1_2/sagaing_pre_slow.lib"
built = "build/release_1_2/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/release_1_2/sagaing_pre_fast.lib"
built = "build/release_1_2/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/release_1_2/sagaing_pre_shift_slow.lib"
built = "build/release_1_2/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/release_1_2/sagaing_pre_shift_fast.lib"
built = "build/release_1_2/views/sagaing_pre_shift_fast.lib"
