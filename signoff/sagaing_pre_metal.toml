include = ["signoff/sagaing_pre_metal.limits.toml", "signoff/sagaing_pre.common.toml", "signoff/sagaing_pre.rtl.toml"]
design = "$design"

# The RTL and bench are release 1.4's with the patches of release 1.5; the
# layout is release 1.4's with new wires and vias. A metal fix has no
# synthesis of its own: its netlist is release 1.4's with pins moved, as the
# final stage writes it, so equiv holds the routed layout to that netlist
# and rtl holds it to the patched RTL. Synthesis of the patched RTL builds
# the lanes' multipliers differently, which equiv leaves undecided; make
# metal-equiv proves that netlist and the RTL equal to the layout's.
[vars]
design = "build/release_1_5/design.json"
final = "build/release_1_5/final"

[files]
synth = "$final/sagaing_pre.v"
def = "$final/sagaing_pre.def"
gds = "$final/sagaing_pre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_shift.sdc"]

# RELEASE 1.4 HELD
# A metal-only change keeps every cell of release 1.4, fill and spares
# included, with its master, place and orientation, and the block's ports,
# pin shapes and outline.
[frozen]
start = "build/release_1_4/final/sagaing_pre.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 1.5 changes release 1.4 in Metal1 to Metal5 and Via1 to Via4 alone, so its base layers are taken as made"

# BASE LAYERS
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

# POWER OF RELEASE 1.4
# The two flags and their gates add little, so the power stays within 0.05
# mW of release 1.4's 25.32 mW (run record R12).
[[goal]]
figure = "power_mw"
min = 25.27
max = 25.37

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release_1_5/sagaing_pre.lef"
built = "build/release_1_5/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/release_1_5/sagaing_pre_slow.lib"
built = "build/release_1_5/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/release_1_5/sagaing_pre_fast.lib"
built = "build/release_1_5/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/release_1_5/sagaing_pre_shift_slow.lib"
built = "build/release_1_5/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/release_1_5/sagaing_pre_shift_fast.lib"
built = "build/release_1_5/views/sagaing_pre_shift_fast.lib"

# CACHE BENCH
# A frame ended early in zone 8 leaves zone 8's words in the cache for the
# next frame's zone 0, a case that the locked bench never reaches. The bench
# runs that frame twice, the second time after a table write that clears the
# cache, and compares the two pixel streams.
[[extra_bench]]
top = "sagaing_pre_cache_tb"
files = ["tests/cache/sagaing_pre_cache_tb.sv"]
plusargs = ["+seed=1"]
