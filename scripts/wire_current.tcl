foreach lib $::env(WIRE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(WIRE_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(WIRE_SPEF)
set ::clock_tree_built 1
foreach sdc_file $::env(WIRE_SDC) {
  read_sdc $sdc_file
}
# The OCV derates are margins for the paths and stay out of the slews.
unset_timing_derate

# DRIVER AND LOADS OF EVERY NET
# A net line holds the name, clock or signal, the shortest clock period in ns
# (0 on a signal net), the driver, its cell, the larger of its rise and fall
# slew in ns, the load pin capacitance in pF and the number of loads. A load
# line follows for each load pin with its capacitance in pF. An output port
# takes the load that the constraints give it.
set scene [sta::cmd_scene]
set table [open $::env(WIRE_TABLE) w]
set undriven 0
foreach net [get_nets *] {
  set driver ""
  set loads {}
  set instance_caps 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_driver]} {
      set driver $pin
      continue
    }
    set cap [get_property [$pin liberty_port] capacitance]
    lappend loads [get_full_name $pin] $cap
    set instance_caps [expr {$instance_caps + $cap}]
  }
  set pin_cap [expr {[$net pin_capacitance $scene max] * 1e12}]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver [sta::get_port_pin $port]
    } else {
      lappend loads [get_full_name $port] [expr {max($pin_cap - $instance_caps, 0.0)}]
    }
  }
  if {$driver eq ""} {
    incr undriven
    continue
  }

  set kind signal
  set period 0
  if {[sta::is_clock $driver]} {
    set kind clock
    set periods [lmap clock [get_property $driver clocks] {get_property $clock period}]
    set period [tcl::mathfunc::min {*}$periods]
  }
  set instance [$driver instance]
  set cell [expr {[$instance is_leaf] ? [get_property $instance ref_name] : "port"}]
  set slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
  puts $table [format "net %s %s %.4f %s %s %.5f %.6f %d" [get_full_name $net] $kind $period \
    [get_full_name $driver] $cell $slew $pin_cap [expr {[llength $loads] / 2}]]
  foreach {load cap} $loads {
    puts $table [format "load %s %.6f" $load $cap]
  }
}
close $table
puts "nets without a driver: $undriven"
