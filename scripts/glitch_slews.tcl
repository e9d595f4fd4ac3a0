set out_dir $::env(NOISE_OUT)
file mkdir $out_dir

foreach lib $::env(NOISE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NOISE_NETLIST)
link_design $::env(DESIGN_NAME)
# Coupling is grounded at factor 0, as if every neighbour of an aggressor
# switched with it. That slightly overstates the aggressor's speed, which is
# the conservative side for a glitch.
read_spef -coupling_reduction_factor 0 $::env(NOISE_SPEF)
set ::clock_tree_built 1
foreach sdc_file $::env(NOISE_SDC) {
  read_sdc $sdc_file
}

# The driving cells of the ports stand in the constraints as written.
write_sdc -no_timestamp $out_dir/constraints.sdc

# FASTEST TRANSITION OF EVERY DRIVER
# Early slews, rise and fall, in ns between the library's slew thresholds
set slews [open $out_dir/slews.txt w]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  # Outputs of unused spare cells have no net.
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  puts $slews "[get_full_name $net] [get_full_name $pin] [get_property $pin slew_min_rise]\
    [get_property $pin slew_min_fall]"
}
foreach port [get_ports -filter "direction == input"] {
  puts $slews "[get_full_name $port] [get_full_name $port] [get_property $port slew_min_rise]\
    [get_property $port slew_min_fall]"
}
close $slews
puts "slews written to $out_dir/slews.txt"
