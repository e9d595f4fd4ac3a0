include = ["signoff/sagaing_pre_wide.limits.toml", "signoff/sagaing_pre.rtl.toml", "signoff/sagaing_pre_wide.power.toml"]
design = "$design"

# The RTL and bench are release 1.5's with the patches of release 2.0. The
# layout is the derivative's own: its flow builds under $flow and its spare
# cells and final views under $final.
[vars]
design = "build/release_2_0/design.json"
flow = "build/release_2_0/flow"
final = "build/release_2_0/final"

[files]
synth = "$flow/synth/sagaing_pre.v"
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

# CACHE BENCH
# The calibration cache of release 1.3 is unchanged, and its bench runs on
# the derivative as on every release since.
[[extra_bench]]
top = "sagaing_pre_cache_tb"
files = ["tests/cache/sagaing_pre_cache_tb.sv"]
plusargs = ["+seed=1"]

# DROP SHARE
# Of the specification's 3% a rail the block keeps 1%, from its TopMetal1
# pins to the cell rails, and the chip's TopMetal2 grid above the feed
# points takes the other 2% (integration notes, Power).
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/sagaing_pre_wide/sagaing_pre.lef"
built = "build/release_2_0/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/sagaing_pre_wide/sagaing_pre_slow.lib"
built = "build/release_2_0/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/sagaing_pre_wide/sagaing_pre_fast.lib"
built = "build/release_2_0/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/sagaing_pre_wide/sagaing_pre_shift_slow.lib"
built = "build/release_2_0/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/sagaing_pre_wide/sagaing_pre_shift_fast.lib"
built = "build/release_2_0/views/sagaing_pre_shift_fast.lib"
