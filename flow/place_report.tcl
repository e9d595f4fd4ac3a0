set design $::env(DESIGN_NAME)
set out_dir $::env(FLOW_DIR)/place

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $out_dir/$design.odb
foreach sdc_file $::env(FUNC_SDC) {
  read_sdc $sdc_file
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TIMING
# Slow corner, ideal clocks, wires estimated from the placement.
estimate_parasitics -placement
set summary [open $out_dir/timing_summary.txt w]
foreach clock {clk_core clk_fabric} {
  set worst [find_timing_paths -path_group $clock -group_path_count 1]
  set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
    incr failing
  }
  puts $summary [format "%-10s WNS %7.3f ns  TNS %9.3f ns  failing endpoints %d" $clock $wns $tns $failing]
}
close $summary
puts [read [open $out_dir/timing_summary.txt]]
foreach clock {clk_core clk_fabric} {
  report_checks -path_delay max -path_group $clock -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 > $out_dir/worst_paths_$clock.txt
  report_checks -path_delay max -path_group $clock -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out_dir/worst_endpoints_$clock.txt
}
report_design_area

# CONGESTION
# A global route of the placed cells shows the crowded gcells before the
# clock tree is built.
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
