set design $::env(DESIGN_NAME)
# A functional ECO repairs its own layout in a folder of its own.
set out_dir $::env(FLOW_DIR)/eco
set source_db $::env(FLOW_DIR)/route/$design.odb
if {[info exists ::env(ECO_OUT_DIR)]} {
  set out_dir $::env(ECO_OUT_DIR)
  set source_db $::env(ECO_SOURCE_DB)
}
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
read_db $source_db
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
# Hold into the SRAMs keeps its larger margin, as in the earlier stages.
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]

set block [ord::get_db_block]

# ROUTED WIRES
# The extracted parasitics of each corner come from the timing session
# before this one, which leaves the database as it is.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${design}_before_$corner.spef
}
set report [open $out_dir/eco.txt w]

# WHAT NEEDS REPAIR
# Setup and hold are judged at the flow's own margins, the limits with none.
set needs {}
foreach {check delay margin} [list setup max $::env(SETUP_SLACK_MARGIN) hold min $::env(HOLD_SLACK_MARGIN)] {
  foreach corner {slow fast} {
    if {[worst_slack $delay $corner] < $margin} {
      lappend needs "$check at $corner"
    }
  }
}
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  lappend needs "electrical limits"
}

# REPAIR
# Fillers make way for the new cells and come back once these are placed.
# Cells that were there before hold their sites, and only the nets whose
# pins changed are routed again.
set changed {}
if {[llength $needs] > 0} {
  puts $report "repair: [join $needs {, }]"
  set old [instance_set]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/${design}_before_$corner.spef
  }
  set clock_cells [fix_clock_cells]
  repair_design -cap_margin $::env(REPAIR_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_TOOL_OPTIONS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(REPAIR_TOOL_OPTIONS)
  place_new_cells $old
  release_cells $clock_cells

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts $report "repair: [llength $changed] cells added or resized"
} else {
  puts $report "repair: nothing to repair, the routed layout is kept as it is"
}

# CHECKS
if {[llength $changed] > 0} {
  set markers [regexp -all -line {^\s*violation type} [read [open $out_dir/drc.rpt]]]
  puts $report "router violations: $markers"
  if {$markers > 0} {
    puts "CHECK routing: $markers violations left after the repair, see $out_dir/drc.rpt"
    incr faults
  }
}
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts $report "antenna violations: $antennas"
if {$antennas > 0} {
  puts "CHECK antennas: $antennas nets"
  incr faults
}
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp -nocase {error|violation} $log]} {
  incr faults
}
incr faults [check_supplies 1]
incr faults [check_port_buffers]

write_db $out_dir/$design.odb
write_def $out_dir/$design.def

close $report
puts [read [open $out_dir/eco.txt]]

if {$faults > 0} {
  file rename -force $out_dir/$design.odb $out_dir/${design}_failed.odb
  file rename -force $out_dir/$design.def $out_dir/${design}_failed.def
}
stop_on_faults "ECO" $faults
