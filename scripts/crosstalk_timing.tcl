set mode $::env(CROSSTALK_MODE)
set corner $::env(CROSSTALK_CORNER)
set out $::env(CROSSTALK_OUT)
set bound [expr {$::env(CROSSTALK_LATE_SPEF) ne $::env(CROSSTALK_EARLY_SPEF)}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set label "crosstalk $check $mode $corner"

set inputs [list $::env(CROSSTALK_NETLIST) $::env(CROSSTALK_SPEF) $::env(CROSSTALK_LATE_SPEF) \
  $::env(CROSSTALK_EARLY_SPEF) {*}$::env(CROSSTALK_LIBS) {*}$::env(CROSSTALK_SDC)]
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
# file the early ones, in the timer's on-chip-variation analysis. The SDC
# picks the register whose clock the port budgets refer to from the timing
# it finds, so every run reads the SPEF as extracted before the SDC and the
# bound's files after it, which replace it. Every run then keeps the same
# register, and the port windows follow the factors.
foreach lib $::env(CROSSTALK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CROSSTALK_NETLIST)
link_design $::env(DESIGN_NAME)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(CROSSTALK_SPEF)
set ::clock_tree_built 1

# PORT REFERENCE
# The port budgets count from the register that at_mean_arrival finds
# nearest the mean clock arrival. A metal release keeps its parent's clock
# tree, where a shift of a few femtoseconds in the mean can pick another
# register, which the bound then moves by tens of picoseconds. Given the
# parent's run folder, the SDC counts from the registers the parent chose.
set sdc_files $::env(CROSSTALK_SDC)
set pinned [dict create]
if {[info exists ::env(CROSSTALK_REFERENCE_DIR)] && $::env(CROSSTALK_REFERENCE_DIR) ne ""} {
  set path $::env(CROSSTALK_REFERENCE_DIR)/baseline_${mode}_${corner}.references
  if {![file readable $path]} {
    puts "FAIL $label: missing $path"
    exit 1
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] clock pin
    dict set pinned $clock $pin
  }
  close $file
  set copies {}
  set found [dict create]
  foreach sdc_file $sdc_files {
    set file [open $sdc_file]
    set text [read $file]
    close $file
    dict for {clock pin} $pinned {
      set call "\[at_mean_arrival $clock\]"
      if {[string first $call $text] >= 0} {
        dict set found $clock 1
      }
      set pattern [string map {[ \\[ ] \\]} $pin]
      set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
    }
    set copy $out.[file tail $sdc_file]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    lappend copies $copy
  }
  foreach clock [dict keys $pinned] {
    if {![dict exists $found $clock]} {
      puts "FAIL $label: no SDC counts $clock from at_mean_arrival"
      exit 1
    }
  }
  set sdc_files $copies
}
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  dict set references [lindex [split $key ,] 0] [get_full_name $::clock_arrival::chosen($key)]
}
set references [dict merge $references $pinned]
set file [open $out.references w]
dict for {clock pin} $references {
  puts $file [join [list $clock $pin] \t]
}
close $file
if {$bound} {
  read_spef -max $::env(CROSSTALK_LATE_SPEF)
  read_spef -min $::env(CROSSTALK_EARLY_SPEF)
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

# SWITCHING WINDOWS
# Per net, a rise and a fall window over all its pins, from the earliest
# arrival less the ramp to the latest arrival plus the ramp, from the
# ideal rising edge of clk_core. Early arrivals come from the early file
# and late ones from the late file.
if {$::env(CROSSTALK_WINDOWS) ne ""} {
  set core_clock [get_clocks -quiet clk_core]
  if {[llength $core_clock] != 1} {
    puts "FAIL $label: no clock clk_core for the switching windows"
    exit 1
  }
  set period [get_property $core_clock period]
  set rising [sta::time_sta_ui [lindex [[lindex $core_clock 0] waveform] 0]]

  # The ramp on either side is 1.25 slews, the half swing of a 30 to 70%
  # slew as the SRAMs measure it, which covers the cells' 20 to 80% too.
  set ramp 1.25

  # RESET TREES
  # rst_core_n and rst_fabric_n assert at any time, so every net back from
  # a clear or preset pin to a register, a macro or a port has no window.
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set reset_nets [dict create]
  set pins [all_registers -async_pins]
  while {[llength $pins]} {
    set upstream {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL} || [dict exists $reset_nets [get_full_name $net]]} {
        continue
      }
      dict set reset_nets [get_full_name $net] 1
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [$driver instance]
        if {![dict exists $registers [get_full_name $cell]] && ![get_property $cell is_macro]} {
          lappend upstream {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
        }
      }
    }
    set pins $upstream
  }

  # A pin without an arrival reads as INF. OpenSTA also gives a pin that
  # no clock reaches an unclocked arrival, which only its empty clock
  # domains show.
  set windows [open $::env(CROSSTALK_WINDOWS) w]
  puts $windows "period\t$period"
  foreach net [get_nets *] {
    set name [get_full_name $net]
    set terminals [get_pins -quiet -of_objects $net]
    foreach port [get_ports -quiet -of_objects $net] {
      lappend terminals [sta::get_port_pin $port]
    }
    set status [expr {[llength $terminals] ? "constant" : "untimed"}]
    set span [dict create rise {} fall {}]
    foreach terminal $terminals {
      if {[sta::pin_sim_logic_value $terminal] in {0 1}} {
        continue
      }
      set status window
      if {[dict exists $reset_nets $name]} {
        set status reset
        break
      }
      set domains [lmap clock [get_property $terminal clock_domains] {get_name $clock}]
      if {[llength $domains] == 0} {
        set status untimed
        break
      }
      if {$domains ne "clk_core"} {
        set status "other clock"
        break
      }
      foreach transition {rise fall} {
        set early [get_property $terminal arrival_min_$transition]
        set late [get_property $terminal arrival_max_$transition]
        set slew [get_property $terminal slew_max_$transition]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 \
          || abs($late) > 1e6} {
          set status untimed
          break
        }
        lassign [dict get $span $transition] low high
        set from [expr {$early - $rising - $ramp * $slew}]
        set to [expr {$late - $rising + $ramp * $slew}]
        if {$low eq "" || $from < $low} {
          set low $from
        }
        if {$high eq "" || $to > $high} {
          set high $to
        }
        dict set span $transition [list $low $high]
      }
      if {$status ne "window"} {
        break
      }
    }
    set fields [list $name $status - - - -]
    if {$status eq "window"} {
      lassign [dict get $span rise] rise_low rise_high
      lassign [dict get $span fall] fall_low fall_high
      if {$rise_high - $rise_low >= $period || $fall_high - $fall_low >= $period} {
        lset fields 1 long
      } else {
        set fields [list $name window {*}[lmap time [list $rise_low $rise_high $fall_low $fall_high] \
          {format %.6f $time}]]
      }
    }
    puts $windows [join $fields \t]
  }
  close $windows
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
  dict for {clock pin} $references {
    puts "BASELINE $label port reference $clock: $pin[expr {[dict exists $pinned $clock] ? " (the parent's)" : ""}]"
  }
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
