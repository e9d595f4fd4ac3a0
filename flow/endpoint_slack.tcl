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
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
set faults [read_constraints $::env(FUNC_SDC)]
stop_on_faults "constraints" $faults
read_spef -corner slow $::env(SLACK_SLOW_SPEF)
read_spef -corner fast $::env(SLACK_FAST_SPEF)

# SLACK AT THE GIVEN DATA PINS
# Setup at slow and hold at fast in func, on sign-off's parasitics, without
# its derates.
puts [format "%-45s %9s %9s" pin "setup" "hold"]
foreach pin $::env(SLACK_PINS) {
  set slacks {}
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $corner] 0]
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  puts [format "%-45s %9.3f %9.3f" $pin {*}$slacks]
}
