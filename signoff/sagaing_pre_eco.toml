include = ["signoff/sagaing_pre.limits.toml", "signoff/sagaing_pre.common.toml", "signoff/sagaing_pre.rtl.toml"]
design = "$design"

[vars]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/sagaing_pre.v"
def = "build/eco/final/sagaing_pre.def"
gds = "build/eco/final/sagaing_pre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_shift.sdc"]

# RELEASE 1.0 HELD
# The ECO starts from the routed layout of release 1.0, which make builds
# from the frozen sources. Every start cell keeps its place, apart from the
# old next-state gates of s_axis_tready, which the new cone replaces and
# which then drive nothing (eco/function.tcl logs them).
[frozen]
start = "build/flow/final/sagaing_pre.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_25814_",  # old next-state gate of s_axis_tready
  "_25831_",  # old next-state gate of s_axis_tready
  "_25838_",  # old next-state gate of s_axis_tready
  "_46499_",  # old next-state gate of s_axis_tready
  "_46500_",  # old next-state gate of s_axis_tready
  "_46501_",  # old next-state gate of s_axis_tready
  "_46502_",  # old next-state gate of s_axis_tready
]
reason = "the release 1.1 grant rule gives s_axis_tready, table_slot and served new next-state cones; the seven old gates of the s_axis_tready cone drive nothing once the new cone is connected, so they are removed"

# ECO SIZE
# The three new cones hold 104 cells, four scan inputs get a buffer at
# their pins and the repair adds three fanout buffers. Nothing of release
# 1.0 may move or change size.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release_1_1/sagaing_pre.lef"
built = "build/eco/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/release_1_1/sagaing_pre_slow.lib"
built = "build/eco/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/release_1_1/sagaing_pre_fast.lib"
built = "build/eco/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/release_1_1/sagaing_pre_shift_slow.lib"
built = "build/eco/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/release_1_1/sagaing_pre_shift_fast.lib"
built = "build/eco/views/sagaing_pre_shift_fast.lib"
