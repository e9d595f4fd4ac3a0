set design $::env(DESIGN_NAME)
# A functional ECO times its own layout in a folder of its own.
set out_dir $::env(FLOW_DIR)/eco
if {[info exists ::env(ECO_OUT_DIR)]} {
  set out_dir $::env(ECO_OUT_DIR)
}
set tag $::env(ECO_TAG)
set mode $::env(ECO_MODE)
source flow/checks.tcl
source flow/figures.tcl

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
read_db $::env(ECO_DB)
set ::clock_tree_built 1
if {$mode eq "func"} {
  # Scan enable and test mode stay free, as in the layout stages.
  set ::test_controls_free 1
  set faults [read_constraints $::env(FUNC_SDC)]
} else {
  set faults [read_constraints $::env(SHIFT_SDC)]
}
stop_on_faults "constraints" $faults

# PARASITICS
# The wires are extracted with the platform's rules and written for each
# corner with the capacitance scaled as sign-off scales it, 12% more at the
# slow corner and 12% less at the fast one. A session that only times
# another mode reads the files again. Nothing is written to the database,
# because extraction drops the router's patches.
if {$::env(ECO_EXTRACT)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set nominal $out_dir/${design}_${tag}_nominal.spef
  write_spef $nominal
  foreach {corner scale} [list slow $::env(ECO_SLOW_CAP_SCALE) fast $::env(ECO_FAST_CAP_SCALE)] {
    scale_spef_capacitance $nominal $out_dir/${design}_${tag}_$corner.spef $scale
  }
  file delete $nominal
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${design}_${tag}_$corner.spef
}

set lines {}
foreach corner {slow fast} {
  lappend lines [format "%-6s %-5s %s" $tag $mode [timing_summary $corner]]
}
lappend lines [format "%-6s %-5s %s" $tag $mode [electrical_summary]]
set summary [open $out_dir/timing_${tag}_$mode.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
