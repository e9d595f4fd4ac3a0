include = ["signoff/sagaing_pre_wide.limits.toml", "signoff/sagaing_pre.rtl.toml", "signoff/sagaing_pre_wide.power.toml"]
design = "$design"

# The RTL and bench are release 2.0's. The layout is release 2.0's with
# fourteen drivers of the scan_en and tie-high trees at size 4 and the nets
# on them routed again. A sizing fix has no synthesis of its own, so equiv
# holds the layout to release 2.0's final netlist and rtl holds it to the
# RTL.
[vars]
design = "build/release_2_0/design.json"
final = "build/release_2_1/final"

[files]
synth = "build/release_2_0/final/sagaing_pre.v"
def = "$final/sagaing_pre.def"
gds = "$final/sagaing_pre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# RELEASE 2.0 HELD
# Only the resized cells change. Nine of them moved to the nearest free
# sites, by one row or up to 3.84 um along theirs.
[frozen]
start = "build/release_2_0/final/sagaing_pre.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["rebuffer1240", "rebuffer6800", "rebuffer6831", "rebuffer6860", "rebuffer7078", "rebuffer7726",
  "rebuffer8872", "rebuffer9036", "rebuffer9124"]
reason = "release 2.1 resizes fourteen drivers of release 2.0 against crosstalk noise, and nine of them move to the nearest free sites; nothing else of release 2.0 changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 14

[[goal]]
figure = "cells_moved"
max = 9

# CACHE BENCH
[[extra_bench]]
top = "sagaing_pre_cache_tb"
files = ["tests/cache/sagaing_pre_cache_tb.sv"]
plusargs = ["+seed=1"]

# DROP SHARE
# The block keeps 1% of the specification's 3% a rail, as release 2.0 does.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release_2_1/sagaing_pre.lef"
built = "build/release_2_1/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/release_2_1/sagaing_pre_slow.lib"
built = "build/release_2_1/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/release_2_1/sagaing_pre_fast.lib"
built = "build/release_2_1/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/release_2_1/sagaing_pre_shift_slow.lib"
built = "build/release_2_1/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/release_2_1/sagaing_pre_shift_fast.lib"
built = "build/release_2_1/views/sagaing_pre_shift_fast.lib"
