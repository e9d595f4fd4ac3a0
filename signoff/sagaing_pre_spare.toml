include = ["signoff/sagaing_pre_spare.limits.toml", "signoff/sagaing_pre.common.toml", "signoff/sagaing_pre.rtl.toml"]
design = "$design"

# The RTL and bench are release 1.3's; the layout is release 1.3's with the
# spare cells.
[vars]
design = "build/release_1_3/design.json"
final = "build/release_1_4/final"

[files]
synth = "build/release_1_3/flow/synth/sagaing_pre.v"
def = "$final/sagaing_pre.def"
gds = "$final/sagaing_pre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_shift.sdc"]

# RELEASE 1.3 HELD
# The spare cells go into free sites of release 1.3's routed layout. No
# cell of release 1.3 moves, changes or leaves, its clock tree stays as it
# is, and its logic is unchanged apart from the spare cells and their ties,
# which drive nothing.
[frozen]
start = "build/release_1_3/flow/final/sagaing_pre.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "release 1.4 adds spare cells with tied inputs and open outputs to release 1.3 for metal-only fixes; nothing of release 1.3 changes"

# INSERTION SIZE
# Nothing of release 1.3 moves, changes size or leaves, and the only nets
# routed are the 75 groups' tie nets.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 75

# POWER OF RELEASE 1.3
# The spares are held in reset with their clocks tied low, so the power
# stays within 0.05 mW of release 1.3's 25.31 mW (run record R11).
[[goal]]
figure = "power_mw"
min = 25.26
max = 25.36

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release_1_4/sagaing_pre.lef"
built = "build/release_1_4/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/release_1_4/sagaing_pre_slow.lib"
built = "build/release_1_4/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/release_1_4/sagaing_pre_fast.lib"
built = "build/release_1_4/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/release_1_4/sagaing_pre_shift_slow.lib"
built = "build/release_1_4/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/release_1_4/sagaing_pre_shift_fast.lib"
built = "build/release_1_4/views/sagaing_pre_shift_fast.lib"

# CACHE BENCH
# A frame ended early in zone 8 leaves zone 8's words in the cache for the
# next frame's zone 0, a case that the locked bench never reaches. The bench
# runs that frame twice, the second time after a table write that clears the
# cache, and compares the two pixel streams.
[[extra_bench]]
top = "sagaing_pre_cache_tb"
files = ["tests/cache/sagaing_pre_cache_tb.sv"]
plusargs = ["+seed=1"]
