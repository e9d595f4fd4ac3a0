include = ["signoff/sagaing_pre_wide.limits.toml", "signoff/sagaing_pre.rtl.toml", "signoff/sagaing_pre_wide.power.toml"]
design = "$design"

# The RTL and bench are release 2.0's with the patches of release 2.2. The
# layout is release 2.1's with sixteen reset pins moved to tie-high nets. A
# metal fix has no synthesis of its own, so equiv holds the routed layout to
# the netlist that the final stage writes, rtl holds it to the patched RTL,
# and make wide-sync-equiv proves the two equal again.
[vars]
design = "build/release_2_2/design.json"
final = "build/release_2_2/final"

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/release_2_2/src/tb/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/release_2_2/src/tb/sram_macros.sv"]

# RELEASE 2.1 HELD
# A metal-only change keeps every cell of release 2.1, fill and spares
# included, with its master, place and orientation, and the block's ports,
# pin shapes and outline.
[frozen]
start = "build/release_2_1/final/sagaing_pre.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 2.2 changes release 2.1 in Metal1 to Metal5 and Via1 to Via4 alone, so its base layers are taken as made"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# POWER OF RELEASE 2.1
# Sixteen reset pins change nets and no clock pin does, so the power stays
# within 0.05 mW of release 2.1's 25.80 mW (run record R18).
[[goal]]
figure = "power_mw"
min = 25.75
max = 25.85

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
committed = "views/release_2_2/sagaing_pre.lef"
built = "build/release_2_2/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/release_2_2/sagaing_pre_slow.lib"
built = "build/release_2_2/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/release_2_2/sagaing_pre_fast.lib"
built = "build/release_2_2/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/release_2_2/sagaing_pre_shift_slow.lib"
built = "build/release_2_2/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/release_2_2/sagaing_pre_shift_fast.lib"
built = "build/release_2_2/views/sagaing_pre_shift_fast.lib"
