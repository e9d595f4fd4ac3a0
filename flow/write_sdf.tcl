set design $::env(DESIGN_NAME)
set out_dir $::env(SDF_OUT_DIR)
source flow/checks.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(SDF_DB)

# CONSTRAINTS
# Scan enable and test mode stay free, as in the layout stages, so that no
# arc is left out as constant but those of the tie cells. The constraints
# set the input slews and the output loads.
set ::clock_tree_built 1
set ::test_controls_free 1
stop_on_faults "constraints" [read_constraints $::env(FUNC_SDC)]

# PARASITICS
read_spef -corner slow $::env(SDF_SLOW_SPEF)
read_spef -corner fast $::env(SDF_FAST_SPEF)

# DELAYS
# RESET_B to Q keeps a delay only with the clear and preset arcs timed, and
# would switch in no time in the simulation otherwise.
set sta_preset_clear_arcs_enabled 1
foreach corner {slow fast} {
  write_sdf -scene $corner -divider . $out_dir/${design}_$corner.sdf
}

# CLOCK PERIOD
set clock_file [open $out_dir/clock.txt w]
puts $clock_file "clk_core [get_property [get_clocks clk_core] period]"
puts $clock_file "clk_fabric [get_property [get_clocks clk_fabric] period]"
close $clock_file
