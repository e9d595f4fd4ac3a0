include = ["signoff/sagaing_pre_lp.limits.toml", "signoff/sagaing_pre.common.toml", "signoff/sagaing_pre.rtl.toml"]
design = "$design"

# A trial layout is signed off with -D flow=FOLDER.
[vars]
design = "build/release_1_3/design.json"
flow = "build/release_1_3/flow"

[files]
synth = "$flow/synth/sagaing_pre.v"
def = "$flow/final/sagaing_pre.def"
gds = "$flow/final/sagaing_pre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_shift.sdc"]

# RELEASE 1.1 HELD
# Release 1.3 replaces release 1.1 in the chip, so its boundary is that of
# release 1.1's routed layout. Everything inside the outline is laid out
# afresh.
[frozen]
start = "build/eco/final/sagaing_pre.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a drop-in replacement for release 1.1: same ports, pin shapes and places, pin order and outline"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release_1_3/sagaing_pre.lef"
built = "build/release_1_3/views/sagaing_pre.lef"

[[rebuilt]]
committed = "views/release_1_3/sagaing_pre_slow.lib"
built = "build/release_1_3/views/sagaing_pre_slow.lib"

[[rebuilt]]
committed = "views/release_1_3/sagaing_pre_fast.lib"
built = "build/release_1_3/views/sagaing_pre_fast.lib"

[[rebuilt]]
committed = "views/release_1_3/sagaing_pre_shift_slow.lib"
built = "build/release_1_3/views/sagaing_pre_shift_slow.lib"

[[rebuilt]]
committed = "views/release_1_3/sagaing_pre_shift_fast.lib"
built = "build/release_1_3/views/sagaing_pre_shift_fast.lib"

# CACHE BENCH
# A frame ended early in zone 8 leaves zone 8's words in the cache for the
# next frame's zone 0, a case that the locked bench never reaches. The bench
# runs that frame twice, the second time after a table write that clears the
# cache, and compares the two pixel streams.
[[extra_bench]]
top = "sagaing_pre_cache_tb"
files = ["tests/cache/sagaing_pre_cache_tb.sv"]
plusargs = ["+seed=1"]
