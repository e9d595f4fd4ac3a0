set design $::env(DESIGN_NAME)
set out_file $::env(PATHS_OUT)
source flow/checks.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)

# CONSTRAINTS AND WIRES
# A placed database is timed with ideal clocks and wires estimated from the
# placement. A routed one is timed with its built trees and the slow SPEF of
# the ECO stage.
set ::test_controls_free 1
if {$::env(PATHS_SPEF) ne ""} {
  set ::clock_tree_built 1
}
stop_on_faults "constraints" [read_constraints $::env(FUNC_SDC)]
if {$::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement
}

# PATH CLASSES
# Each class is a set of start and end pins. The worst clk_core setup path of
# each is split into the time of its cells, its wires, the SRAM's access,
# the setup time of the end, the uncertainty and what the clocks take.
proc register_pins {patterns pin} {
  return [get_pins -quiet -of_objects [get_cells -quiet $patterns] -filter "lib_pin_name == $pin"]
}
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input && is_clock == 0"]
set classes [list \
  "lane product" [list -to [register_pins {g_lane*.u_element_lane.product_value*} D]] \
  "crossbar merge" [list -to [register_pins {u_product_crossbar.g_bank*port_value*} D]] \
  "accumulate loop" [list -to [register_pins {*u_window_bank.g_entry*value* *u_window_bank.g_port*port_operand*} D]] \
  "SRAM read capture" [list -from $macro_outputs] \
  "SRAM launch" [list -to $macro_inputs] \
  "clock-gate enable" [list -to [register_pins [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] GATE] \
    -from [all_registers]] \
  "input port" [list -from [all_inputs -no_clocks]] \
  "output port" [list -to [all_outputs]] \
  "all" [list] \
]

proc launch_latency {pin} {
  # Late arrival of the rising edge at the clock pin of the start register
  if {[$pin is_top_level_port]} {
    return 0.0
  }
  foreach clock_pin [get_pins -of_objects [$pin instance]] {
    if {[get_property $clock_pin lib_pin_name] in {CLK A_CLK}} {
      with_output_to_variable text {report_arrival -digits 5 $clock_pin}
      if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
      }
    }
  }
  return 0.0
}

proc split_path {path_end launch} {
  # Cell, wire and SRAM time of the data path from the launch clock pin
  set cells 0.0
  set wires 0.0
  set sram 0.0
  set port 0.0
  set points [$path_end points]
  set first [lindex $points 0]
  set start_delay [expr {[sta::time_sta_ui [$first arrival]] - $launch}]
  if {[[$first pin] is_top_level_port]} {
    set port $start_delay
  } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects [$first pin]] ref_name]]} {
    set sram $start_delay
  } else {
    set cells $start_delay
  }
  set previous $first
  foreach point [lrange $points 1 end] {
    set delay [expr {[sta::time_sta_ui [$point arrival]] - [sta::time_sta_ui [$previous arrival]]}]
    set pin [$point pin]
    if {[$pin is_top_level_port]} {
      set wires [expr {$wires + $delay}]
    } elseif {[get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $delay}]
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous $point
  }
  if {[[[lindex $points end] pin] is_top_level_port]} {
    set port [expr {$port + [sta::time_sta_ui [$path_end margin]]}]
  }
  return [list $cells $wires $sram $port]
}

set report [open $out_file w]
puts $report [format "%-18s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" class slack cells wires sram port setup \
  uncert launch capture "start -> end"]
foreach {name filter} $classes {
  if {[llength $filter] && [llength [lindex $filter 1]] == 0} {
    puts "ERROR: no pins in class $name"
    exit 1
  }
  set paths [find_timing_paths -path_group clk_core -path_delay max -group_path_count 1 {*}$filter]
  if {[llength $paths] == 0} {
    puts $report [format "%-18s no path" $name]
    continue
  }
  set path_end [lindex $paths 0]
  set points [$path_end points]
  set start_pin [[lindex $points 0] pin]
  set launch [launch_latency $start_pin]
  lassign [split_path $path_end $launch] cells wires sram port
  set start [get_full_name $start_pin]
  set end [get_full_name [[lindex $points end] pin]]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set setup [sta::time_sta_ui [$path_end margin]]
  if {[[[lindex $points end] pin] is_top_level_port]} {
    set setup 0.0
  }
  set crpr [sta::time_sta_ui [$path_end check_crpr]]
  set uncertainty [expr {[sta::time_sta_ui [$path_end target_clk_arrival]] + $crpr \
    - [sta::time_sta_ui [$path_end margin]] \
    - [sta::time_sta_ui [$path_end data_required_time]]}]
  puts $report [format "%-18s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s -> %s" $name \
    [sta::time_sta_ui [$path_end slack]] $cells $wires $sram $port $setup $uncertainty $launch $capture $start $end]
}
close $report
puts [read [open $out_file]]
