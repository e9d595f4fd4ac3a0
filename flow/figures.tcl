proc is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc register_pins_below {net} {
  # Clock pins of the registers that a clock net reaches through buffers,
  # inverters and clock gates; SRAM clock pins are left out.
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[is_clock_cell $inst] || [$master findMTerm GCLK] ne "NULL"} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend pins {*}[register_pins_below $below]
      }
    } elseif {[$master isSequential]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc rise_arrival {pin corner} {
  # Midway between the early and the late arrival of the rising clock edge
  with_output_to_variable text {report_arrival -scene $corner -digits 5 [get_pins $pin]}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    set time [rise_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}

proc port_registers {ports direction} {
  # Clock pins of the registers that the given ports feed or are fed by
  if {$direction eq "in"} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || [get_property $cell is_macro] ||
        [string match *lgcp* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc report_clock_figures {file corners} {
  # Latency and spread of the registers of each clock, the offsets of the
  # port registers from the mean, and where the gates and SRAMs are clocked
  set block [ord::get_db_block]
  set out [open $file w]
  foreach clock {clk_core clk_fabric} {
    set pins [register_pins_below [[$block findBTerm $clock] getNet]]
    foreach corner $corners {
      set times [arrivals $pins $corner]
      lassign [spread $times] low high average
      puts $out [format "%-10s %-4s %5d registers  latency %.3f to %.3f ns  mean %.3f  skew %.3f" \
        $clock $corner [llength $times] $low $high $average [expr {$high - $low}]]
      if {$clock ne "clk_core"} {
        continue
      }
      foreach {label ports direction} {
        "sample in" {s_axis_tvalid s_axis_tdata* s_axis_tuser*} in
        "sample out" {s_axis_tready} out
        "pixel in" {m_axis_tready} in
        "pixel out" {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*} out
      } {
        set offsets {}
        foreach time [arrivals [port_registers $ports $direction] $corner] {
          lappend offsets [expr {$time - $average}]
        }
        lassign [spread $offsets] low high
        puts $out [format "           %-12s %4d registers  from the mean %+.3f to %+.3f ns" \
          $label [llength $offsets] $low $high]
      }
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match *u_unit_gate* $name]} {
          puts $out [format "           gate %-44s %.3f ns" $name [rise_arrival $name/CLK $corner]]
        } elseif {[[$inst getMaster] isBlock]} {
          puts $out [format "           SRAM %-44s %.3f ns" $name [rise_arrival $name/A_CLK $corner]]
        }
      }
    }
  }
  close $out
}

proc worst_slack {delay corner} {
  # Over the worst path of every path group; 0 where nothing is timed
  set slacks [lmap path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    sta::time_sta_ui [$path_end slack]
  }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
}

proc timing_summary {corner} {
  # Worst slack, total negative slack and failing endpoints, setup and hold
  set line $corner
  foreach {check delay} {setup max hold min} {
    set wns [worst_slack $delay $corner]
    set tns 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
      incr failing
    }
    append line [format "  %s WNS %7.3f TNS %9.3f (%d)" $check $wns $tns $failing]
  }
  return $line
}

proc fix_clock_cells {} {
  # The repairs move cells along late paths, clock buffers and gates too:
  # every cell that drives a clock net is fixed in place until legalization
  # is done. Returns the cells for release_cells.
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

proc hold_cells {} {
  return [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
}

proc check_port_buffers {} {
  # Every port that is used meets buffers alone, so that its load and drive
  # stay the same whatever the logic behind it. An antenna diode beside the
  # buffer is no logic and is allowed.
  set faults 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    foreach iterm $iterms {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [$master getName]]} {
        puts "CHECK port [$bterm getName]: meets [$master getName] without a buffer"
        incr faults
        break
      }
    }
  }
  return $faults
}

proc congestion_summary {report} {
  # Gcell edges whose demand passes the capacity left after the layer
  # reserves, by direction, from the router's congestion report
  set text [read [open $report]]
  set summary {}
  foreach direction {Horizontal Vertical} {
    set edges 0
    set excess 0
    set worst 0
    foreach {match over} [regexp -all -inline "violation type: $direction congestion\[^\\n\]*\\n\[^\\n\]*\\n\\s*comment: capacity:\\d+ usage:\\d+ congestion:(\\d+)" $text] {
      incr edges
      incr excess $over
      set worst [expr {max($worst, $over)}]
    }
    lappend summary [format "%s: %d gcells over the reserve by %d tracks, at most %d" $direction $edges $excess $worst]
  }
  return [join $summary "\n"]
}

proc instance_set {} {
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances $inst 1
  }
  return $instances
}

proc place_new_cells {old} {
  # Legalizes the cells that are not in the set old while all others hold
  # their sites. A plain legalization shifts whole rows to make room where
  # the rows are full, as beside the pins and at the channel mouths.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $old $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  release_cells $held
}

proc tap_pin {tap} {
  return [$tap findITerm [expr {[is_clock_cell $tap] ? "A" : "CLK"}]]
}

proc subtree_latency {tap} {
  return [mean [arrivals [register_pins_below [output_net $tap]] slow]]
}

proc pad_subtrees {taps parasitics} {
  # Pads each subtree below its tap until its registers' mean latency at the
  # slow corner comes nearest that of the latest subtree, then sizes the last
  # pad for the closest match; returns the count of pads. A pad takes every
  # load of the tap but its SRAM branch, which stays ahead of the pads;
  # later pads follow it. With CTS_PADS_ABOVE_GATES set, the first pad takes
  # the tap's own clock pin instead, so that a coarse gate sees its edge as
  # late as its registers allow and its SRAM branch follows the pads.
  # Parasitics come from estimate_parasitics with the option given.
  set latencies {}
  foreach tap $taps {
    dict set latencies $tap [subtree_latency $tap]
  }
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set pads 0
  foreach tap $taps {
    set latency [dict get $latencies $tap]
    set start $latency
    set step $::env(CTS_PAD_STEP)
    set pad ""
    while {$latest - $latency > $step / 2} {
      if {$pad eq "" && $::env(CTS_PADS_ABOVE_GATES)} {
        set pin [tap_pin $tap]
        set pad [insert_buffer -buffer_cell $::env(CTS_PAD_CELL) \
          -load_pins [get_pins "[$tap getName]/[[$pin getMTerm] getName]"] \
          -buffer_name clock_pad -net_name clock_pad]
      } elseif {$pad eq ""} {
        set loads {}
        foreach iterm [[output_net $tap] getITerms] {
          if {![$iterm isOutputSignal] && ![string match clock_sram_tap* [[$iterm getInst] getName]]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        set pad [insert_buffer -buffer_cell $::env(CTS_PAD_CELL) -load_pins [get_pins $loads] \
          -buffer_name clock_pad -net_name clock_pad]
      } else {
        set pad [insert_buffer -buffer_cell $::env(CTS_PAD_CELL) \
          -net [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == output"]] \
          -buffer_name clock_pad -net_name clock_pad]
      }
      incr pads
      estimate_parasitics $parasitics
      set previous $latency
      set latency [subtree_latency $tap]
      set step [expr {$latency - $previous}]
      if {$step <= 0.0} {
        break
      }
    }
    if {$pad ne ""} {
      set best [get_property $pad ref_name]
      set best_gap [expr {abs($latest - $latency)}]
      foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        replace_cell $pad $size
        estimate_parasitics $parasitics
        set gap [expr {abs($latest - [subtree_latency $tap])}]
        if {$gap < $best_gap} {
          set best $size
          set best_gap $gap
        }
      }
      replace_cell $pad $best
      estimate_parasitics $parasitics
      set latency [subtree_latency $tap]
    }
    puts [format "tap %-46s subtree latency %.3f ns, padded to %.3f ns" [$tap getName] $start $latency]
  }
  puts [format "padding target %.3f ns" $latest]
  return $pads
}

proc pad_early_leaves {margin parasitics} {
  # Pads every leaf net of clk_core whose earliest register at the slow
  # corner comes more than margin ahead of the mean of all registers, one
  # pad in front of its registers; returns the count of pads.
  set leaves {}
  set times {}
  set core_pins {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    dict set core_pins [string map {\\ {}} [get_full_name $pin]] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]
          && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set arrival [arrivals $pins slow]
    if {[llength $arrival] == 0 || ![dict exists $core_pins [string map {\\ {}} [lindex $pins 0]]]} {
      continue
    }
    dict set leaves [$net getName] [list $pins [tcl::mathfunc::min {*}$arrival]]
    lappend times {*}$arrival
  }
  set limit [expr {[mean $times] - $margin}]
  set pads 0
  dict for {name leaf} $leaves {
    lassign $leaf pins earliest
    if {$earliest < $limit} {
      insert_buffer -buffer_cell $::env(CTS_PAD_CELL) -load_pins [get_pins $pins] \
        -buffer_name clock_leaf_pad -net_name clock_leaf_pad
      incr pads
    }
  }
  estimate_parasitics $parasitics
  return $pads
}

proc scale_spef_capacitance {in_file out_file scale} {
  # Copies a SPEF file with its unit of capacitance scaled, which scales
  # every capacitance in it
  set in [open $in_file]
  set out [open $out_file w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "unexpected unit of capacitance in $in_file: $line"
      }
      puts $out "*C_UNIT $scale PF"
      break
    }
    puts $out $line
  }
  if {[eof $in]} {
    error "no unit of capacitance in $in_file"
  }
  fcopy $in $out
  close $in
  close $out
}

proc electrical_summary {} {
  return [format "slew %d  capacitance %d  fanout %d violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}
