include = ["signoff/sagaing_pre_metal.limits.toml", "signoff/sagaing_pre.common.toml", "signoff/sagaing_pre.rtl.toml"]
design = "$design"

# The RTL and bench are release 1.5's with the patches of release 1.6; the
# layout is release 1.5's with sixteen reset pins moved to tie-high nets.
# As for release 1.5, equiv holds the routed layout to the netlist that the
# final stage writes and rtl holds it to the patched RTL; make sync-equiv
# proves a synthesis of the patched RTL equal to the layout's netlist.
[vars]
design = "build/release_1_6/design.json"
final = "build/release_1_6/final"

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

# SRAM MODELS
# The bench's models of the macros watch the enable and write pins beside
# the kit's behavioural core, so that every simulation checks that they
# change only just after a rising edge of the macro's clock.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/release_1_6/src/tb/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/release_1_6/src/tb/sram_macros.sv"]

# RELEASE 1.5 HELD
# A metal-only change keeps every cell of release 1.5, fill and spares
# included, with its master, place and orientation, and the block's ports,
# pin shapes and outline.
[frozen]
start = "build/release_1_5/final/sagaing_pre.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 1.6 changes release 1.5 in Metal1 to Metal5 and Via1 to Via4 alone, so its base layers are taken as made"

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

# POWER OF RELEASE 1.5
# Sixteen reset pins change nets and no clock pin does, so the power stays
# within 0.05 mW of release 1.5's 25.33 mW (run record R13).
[[goal]]
figure = "power_mw"
min = 25.28
max = 25.38

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release_1_6/sagaing_pre.lef"
built = "build/release_1_6/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/release_1_6/sagaing_pre_slow.lib"
built = "build/release_1_6/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/release_1_6/sagaing_pre_fast.lib"
built = "build/release_1_6/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/release_1_6/sagaing_pre_shift_slow.lib"
built = "build/release_1_6/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/release_1_6/sagaing_pre_shift_fast.lib"
built = "build/release_1_6/views/sagaing_pre_shift_fast.lib"

# CACHE BENCH
# The frame ended early in zone 8, run twice around a table write that
# clears the cache, as for release 1.5.
[[extra_bench]]
top = "sagaing_pre_cache_tb"
files = ["tests/cache/sagaing_pre_cache_tb.sv"]
plusargs = ["+seed=1"]
