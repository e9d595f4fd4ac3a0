set out_dir $::env(CLOCK_OUT)

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
foreach sdc_file $::env(CLOCK_SDC) {
  read_sdc $sdc_file
}

# ROUTED PARASITICS
extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
write_spef $out_dir/routed.spef
read_spef $out_dir/routed.spef

# The derates are margins for the timing paths and would scale every
# arrival, so they are taken out and the figures are those of the tree.
unset_timing_derate

# ARRIVALS AT CLOCK PINS
# Rising edge, one line per register pin: clock, flop or sram, pin, late
# and early arrival in ns
set out [open $out_dir/arrivals.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    set kind [expr {[$master isBlock] ? "sram" : "flop"}]
    puts $out "$name $kind [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]"
  }
}
close $out
