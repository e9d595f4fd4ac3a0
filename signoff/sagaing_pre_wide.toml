include = ["signoff/sagaing_pre_wide.limits.toml", "signoff/sagaing_pre.rtl.toml"]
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
