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

proc timing_summary {corner} {
  # Worst slack, total negative slack and failing endpoints, setup and hold
  set line $corner
  foreach {check delay} {setup max hold min} {
    set slacks [lmap path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      sta::time_sta_ui [$path_end slack]
    }]
    set wns [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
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
  # stay the same whatever the logic behind it.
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
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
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
