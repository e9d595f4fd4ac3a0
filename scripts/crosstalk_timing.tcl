set mode $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)
set out $::env(CROSSTALK_OUT)
set bound [expr {$::env(CROSSTALK_LATE_SPEF) ne $::env(CROSSTALK_EARLY_SPEF)}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set label "crosstalk $check $mode $corner"

set inputs [list $::env(CROSSTALK_NETLIST) $::env(CROSSTALK_LATE_SPEF) $::env(CROSSTALK_EARLY_SPEF) \
  {*}$::env(CROSSTALK_LIBS) {*}$::env(CROSSTALK_SDC)]
if {$::env(CROSSTALK_BASELINE) ne ""} {
  lappend inputs $::env(CROSSTALK_BASELINE)
}
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL $label: missing $input"
    exit 1
  }
}

# DESIGN AND PARASITICS
# The late file serves the late arrivals of data and clocks and the early
# file the early ones, in the timer's on-chip-variation analysis.
foreach lib $::env(CROSSTALK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CROSSTALK_NETLIST)
link_design $::env(DESIGN_NAME)
set_operating_conditions -analysis_type on_chip_variation
if {$bound} {
  read_spef -max $::env(CROSSTALK_LATE_SPEF)
  read_spef -min $::env(CROSSTALK_EARLY_SPEF)
} else {
  read_spef $::env(CROSSTALK_LATE_SPEF)
}
set ::clock_tree_built 1
foreach sdc_file $::env(CROSSTALK_SDC) {
  read_sdc $sdc_file
}

# Open outputs of spare cells have no wire, so only a driver with a load
# must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL $label: no parasitic annotation report"
  exit 1
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  puts "FAIL $label: $unannotated loaded drivers without parasitics"
  exit 1
}

# A setup check compares two different clock edges, whose aggressors need
# not switch alike, so the common clock path keeps its crosstalk. Its credit
# is dropped with the derates' share of it, which is conservative.
if {$bound && $check eq "setup" && $::env(CROSSTALK_SETUP_CRPR) == 0} {
  sta::set_crpr_enabled 0
}

# PATH CLASSES
# The class list is the one of the path class report, read from its script.
set script [open flow/path_classes.tcl]
set text [read $script]
close $script
if {![regexp {\n(proc register_pins .*?\n\]\n)} $text -> definitions]} {
  puts "FAIL $label: no class list in flow/path_classes.tcl"
  exit 1
}
eval $definitions

set rows {}
foreach {name filter} $classes {
  if {[llength $filter] && [llength [lindex $filter 1]] == 0} {
    puts "FAIL $label: no pins in class $name"
    exit 1
  }
  lappend rows $name [list -path_group clk_core {*}$filter]
}
foreach group [sta::path_group_names] {
  if {$group ni {clk_core unconstrained}} {
    lappend rows "group $group" [list -path_group [list $group]]
  }
}

proc worst_path {filter delay} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$filter] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# WORST SLACK BY CLASS
set table [open $out.txt w]
set overall {}
foreach {name filter} $rows {
  set worst [worst_path $filter $delay]
  puts $table [join [list $name {*}$worst] \t]
  if {$worst ne {} && ($overall eq {} || [lindex $worst 0] < [lindex $overall 0])} {
    set overall $worst
  }
}
puts $table [join [list "every group" {*}$overall] \t]
close $table

# FAILING ENDPOINTS
set failing 0
set total 0.0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0] {
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
}

# NET SLEWS
# Fastest driver slew, slowest slew at any pin, and whether the net is
# constant in this mode, for the bounding files.
if {$::env(CROSSTALK_SLEWS) ne ""} {
  set slews [open $::env(CROSSTALK_SLEWS) w]
  foreach net [get_nets *] {
    set fastest {}
    set slowest {}
    set constant 1
    set terminals [get_pins -quiet -of_objects $net]
    foreach port [get_ports -quiet -of_objects $net] {
      lappend terminals [sta::get_port_pin $port]
    }
    foreach terminal $terminals {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $terminal $property]
        if {$slowest eq {} || $slew > $slowest} {
          set slowest $slew
        }
      }
      if {[get_property $terminal direction] eq [expr {[$terminal is_top_level_port] ? "input" : "output"}]} {
        foreach property {slew_min_rise slew_min_fall} {
          set slew [get_property $terminal $property]
          if {$fastest eq {} || $slew < $fastest} {
            set fastest $slew
          }
        }
      }
      if {[sta::pin_sim_logic_value $terminal] ni {0 1}} {
        set constant 0
      }
    }
    if {[llength $terminals] == 0} {
      set constant 0
    }
    puts $slews [join [list [get_full_name $net] [expr {$fastest eq {} ? "-" : $fastest}] \
      [expr {$slowest eq {} ? "-" : $slowest}] $constant] \t]
  }
  close $slews
}

# VERDICT
set baseline {}
if {$::env(CROSSTALK_BASELINE) ne ""} {
  set file [open $::env(CROSSTALK_BASELINE)]
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "endpoints"} {
      dict set baseline endpoints [lrange $fields 1 2]
    } else {
      dict set baseline [lindex $fields 0] [lindex $fields 1]
    }
  }
  close $file
}
set failed 0
set judged 0
set file [open $out.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name slack start end
  set before [expr {[dict exists $baseline $name] ? [dict get $baseline $name] : ""}]
  set against [expr {$before eq "" ? "" : [format " (baseline %+.3f ns)" $before]}]
  if {$slack eq ""} {
    if {$before ne "" || $name eq "every group"} {
      puts "FAIL $label $name: no path[expr {$before eq "" ? "" : ", baseline $before ns"}]"
      incr failed
    } else {
      puts "NONE $label $name: no path in this mode"
    }
  } elseif {!$bound} {
    puts [format "BASELINE %s %s: %+.3f ns, %s -> %s" $label $name $slack $start $end]
  } elseif {$slack < 0} {
    puts [format "FAIL %s %s: %+.3f ns%s, %s -> %s" $label $name $slack $against $start $end]
    incr failed
    incr judged
  } else {
    puts [format "PASS %s %s: %+.3f ns%s" $label $name $slack $against]
    incr judged
  }
}
close $file
if {!$bound} {
  puts [format "BASELINE %s endpoints: %d failing, TNS %.3f ns" $label $failing $total]
  set table [open $out.txt a]
  puts $table [join [list endpoints $failing [format %.3f $total]] \t]
  close $table
} elseif {[dict exists $baseline endpoints]} {
  puts [format "ENDPOINTS %s: %d failing, TNS %.3f ns (baseline %s, %s ns)" $label $failing $total \
    {*}[dict get $baseline endpoints]]
} else {
  puts [format "ENDPOINTS %s: %d failing, TNS %.3f ns" $label $failing $total]
}
puts "VERDICT $label: $failed of $judged items failed"
exit [expr {$failed > 0}]
