set design $::env(DESIGN_NAME)
set out_dir $::env(FLOW_DIR)/route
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
read_db $::env(FLOW_DIR)/cts/$design.odb
# Scan enable and test mode stay free, so that shift paths are timed too.
set ::test_controls_free 1
set ::clock_tree_built 1
set faults [read_constraints $::env(FUNC_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TOOL_SETTINGS) ne ""} {
  source $::env(TOOL_SETTINGS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbpq_* sg13g2_dfrbp_*}
# Hold into the SRAMs keeps its larger margin, as in the clock tree stage.
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]

set block [ord::get_db_block]

# GLOBAL ROUTE
# Metal2 and Metal3 carry the pin access of the rows, so they keep the most
# room in reserve for the detailed router, and the routes spread to Metal4
# and Metal5.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
set summary [open $out_dir/timing_global.txt w]
foreach corner {slow fast} {
  puts $summary [timing_summary $corner]
}
close $summary
puts [read [open $out_dir/timing_global.txt]]

# REPAIR ON THE ROUTES
# The routes of the nets that the repairs change are updated at the end.
set clock_cells [fix_clock_cells]
set hold_before [hold_cells]
global_route -start_incremental

# With CTS_REPAD_ON_ROUTES set, the subtrees below the trunk's taps are
# padded again on the routes, where the tree's delays can part from those of
# the placement by a tenth of a nanosecond. Pads only add delay, so the
# latest subtree stays the target.
if {$::env(CTS_REPAD_ON_ROUTES)} {
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match *u_unit_gate.u_cell [$inst getName]] || [string match clock_free_tap* [$inst getName]]} {
      lappend taps $inst
    }
  }
  puts "padding on the routes: [pad_subtrees $taps -global_routing] buffers"
}
repair_design -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_TOOL_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(REPAIR_TOOL_OPTIONS)
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
release_cells $clock_cells
puts "repair on the routes: [expr {[hold_cells] - $hold_before}] hold cells added"
set congestion [open $out_dir/congestion.txt w]
puts $congestion [congestion_summary $out_dir/congestion.rpt]
close $congestion
puts [read [open $out_dir/congestion.txt]]

# ANTENNAS
# Diodes where a bridge on a higher layer can't cure a net, with a margin
# below the allowed ratios for what detailed routing changes.
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect
set antennas [check_antennas -report_file $out_dir/antenna_global.rpt]
puts "antenna violations left on the global routes: $antennas"

estimate_parasitics -global_routing
set summary [open $out_dir/timing_global.txt a]
foreach corner {slow fast} {
  puts $summary "repaired [timing_summary $corner]"
}
close $summary
puts [read [open $out_dir/timing_global.txt]]
report_clock_figures $out_dir/clock_tree_global.txt {slow fast}

# CHECKS
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp -nocase {error|violation} $log]} {
  incr faults
}
incr faults [check_constraints]
incr faults [check_supplies 1]
incr faults [check_port_buffers]
stop_on_faults "global route" $faults

write_db $out_dir/${design}_global.odb
