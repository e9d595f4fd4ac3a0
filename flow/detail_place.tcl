set design $::env(DESIGN_NAME)
source flow/checks.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/scan/${design}_stitch.odb
# Scan enable and test mode stay free, so that shift paths are timed too.
set ::test_controls_free 1
set faults [read_constraints $::env(FUNC_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TOOL_SETTINGS) ne ""} {
  source $::env(TOOL_SETTINGS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbpq_* sg13g2_dfrbp_*}

# REPAIR
# scan_en and the resets reach every flop and get their buffer trees here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
global_connect

# CHECKS
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp -nocase {error|violation} $log]} {
  incr faults
}
incr faults [check_constraints]
incr faults [check_macros]
incr faults [check_supplies 1]
stop_on_faults "detailed placement" $faults

write_db $::env(FLOW_DIR)/place/$design.odb
write_def $::env(FLOW_DIR)/place/$design.def
write_verilog $::env(FLOW_DIR)/place/${design}_place.v
