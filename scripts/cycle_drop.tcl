set out_dir $::env(DROP_OUT)

foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}

# POWER OF EACH ACTIVITY
if {$::env(DROP_STEP) eq "power"} {
  foreach lib $::env(DROP_LIBS) {
    read_liberty $lib
  }
  read_def $::env(DROP_DEF)
  set ::clock_tree_built 1
  foreach sdc_file $::env(DROP_SDC) {
    read_sdc $sdc_file
  }
  read_spef $::env(DROP_SPEF)

  # Every activity names the same driver pins, so each one replaces the one
  # before.
  foreach {name activity scope} $::env(DROP_ACTIVITIES) {
    read_saif -scope $scope $activity
    report_power -format json -digits 6 > $out_dir/${name}_groups.json
    report_power -instances [get_cells *] -format json -digits 6 > $out_dir/${name}_instances.json
  }
  exit
}

# GRID SOLUTIONS
# No Liberty is read here. With Liberty loaded, the solver gave 2.8 times the
# drop for the same instance powers (0.31% against 0.14% on release 1.4).
read_def $::env(DROP_DEF)
dict for {net volts} $::env(DROP_VOLTS) {
  set_pdnsim_net_voltage -net $net -voltage $volts
}

foreach {name table} $::env(DROP_SOLUTIONS) {
  set table_file [open $table]
  while {[gets $table_file line] >= 0} {
    lassign [split $line \t] instance power
    set_pdnsim_inst_power -inst $instance -power $power
  }
  close $table_file

  file mkdir $out_dir/$name
  foreach net [dict keys $::env(DROP_VOLTS)] {
    analyze_power_grid -net $net -vsrc $::env(DROP_SOURCES)/$net.vsrc -voltage_file $out_dir/$name/$net.voltage.csv \
      -enable_em -em_outfile $out_dir/$name/$net.current.csv
  }
}
