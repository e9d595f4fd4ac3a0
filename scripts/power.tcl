set out_dir $::env(POWER_OUT)

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
foreach sdc_file $::env(POWER_SDC) {
  read_sdc $sdc_file
}

# ROUTED PARASITICS
extract_parasitics -ext_model_file $::env(POWER_RC_RULES)
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef

# POWER OF EACH WINDOW
# Every window's activity names the same driver pins, so each one replaces
# the one before.
foreach {window activity scope} $::env(POWER_ACTIVITIES) {
  read_saif -scope $scope $activity
  report_power
  report_power -format json -digits 6 > $out_dir/${window}_power.json
}
