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
read_db $out_dir/${design}_global.odb
# Scan enable and test mode stay free, so that shift paths are timed too.
set ::test_controls_free 1
set ::clock_tree_built 1
set faults [read_constraints $::env(FUNC_SDC)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# FILLER CELLS
# Plain fill only: the kit's decap cells break rule M1.b. They go in before
# the route, so that the router sees their rails.
filler_placement $::env(FILL_CELLS)
global_connect
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp -nocase {error|violation} $log]} {
  incr faults
}

# DETAILED ROUTE
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set markers [regexp -all -line {^\s*violation type} [read [open $out_dir/drc.rpt]]]
puts "router violations: $markers"
if {$markers > 0} {
  puts "CHECK routing: $markers violations left, see $out_dir/drc.rpt"
  incr faults
}

set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  puts "CHECK antennas: $antennas nets"
  incr faults
}
incr faults [check_supplies 1]
incr faults [check_port_buffers]

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# TIMING ON THE ROUTED WIRES
# No layer RC is set in this session, because the extractor would take its
# resistance from there in place of the rules file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef
set summary [open $out_dir/timing_routed.txt w]
foreach corner {slow fast} {
  puts $summary [timing_summary $corner]
}
close $summary
puts [read [open $out_dir/timing_routed.txt]]
report_clock_figures $out_dir/clock_tree_routed.txt {slow fast}

# A route that fails its checks is kept aside for a look, not handed on.
if {$faults > 0} {
  file rename -force $out_dir/$design.odb $out_dir/${design}_failed.odb
  file rename -force $out_dir/$design.def $out_dir/${design}_failed.def
}
stop_on_faults "detailed route" $faults
