proc read_constraints {sdc} {
  # Every object that the constraints name must exist: any warning while
  # they are read counts as a fault.
  utl::teeStringBegin
  foreach file $sdc {
    read_sdc $file
  }
  set log [utl::teeStringEnd]
  set faults 0
  foreach line [split $log "\n"] {
    if {[regexp -nocase {warning} $line]} {
      incr faults
    }
  }
  if {$faults > 0} {
    puts "CHECK constraints: $faults warnings while reading $sdc"
  }
  return $faults
}

proc check_constraints {} {
  # Unconstrained endpoints, ports without delays, unclocked registers,
  # loops and unjoined generated clocks
  utl::teeStringBegin
  set clean [check_setup -verbose]
  set log [utl::teeStringEnd]
  set sections [lrange [split [regsub -all -nocase -line {^warning} $log "\x01"] "\x01"] 1 end]
  set faults 0
  foreach section $sections {
    if {![unloaded_inputs_only $section]} {
      incr faults
    }
  }
  if {!$clean && [llength $sections] == 0} {
    set faults 1
  }
  if {$faults > 0} {
    puts "CHECK timing setup: $faults kinds of gaps"
  }
  return $faults
}

proc unloaded_inputs_only {section} {
  # Once the port delays refer to a register's clock pin, the timer lists
  # the inputs that drive nothing (AHB-Lite signals the port ignores) as
  # unconstrained endpoints. Such a list is no gap.
  set lines [split [string trim $section] "\n"]
  if {![string match -nocase "*unconstrained endpoints*" [lindex $lines 0]]} {
    return 0
  }
  set block [ord::get_db_block]
  foreach name [lrange $lines 1 end] {
    set bterm [$block findBTerm [string trim $name]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [[$bterm getNet] getITerms]] > 0} {
      return 0
    }
  }
  return 1
}

proc check_macros {} {
  # Each SRAM is fixed inside the core, on the manufacturing grid, upright
  # or mirrored about x, and clear of the other SRAMs.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "CHECK macro $name: status [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "CHECK macro $name: outside the core"
      incr faults
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "CHECK macro $name: off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
      puts "CHECK macro $name: orientation [$inst getOrient]"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "CHECK macro $name: overlaps [$other getName]"
        incr faults
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    puts "CHECK macros: none found"
    incr faults
  }
  return $faults
}

proc check_supplies {legal} {
  # Every supply pin of every instance is on VDD or VSS, and both nets
  # form one connected grid with its block pins. Before legalization the
  # cells are off their rails, so only the grid itself is traced.
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "CHECK supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr faults
      }
    }
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      puts "CHECK supply: $message"
      incr faults
    }
  }
  return $faults
}

proc stop_on_faults {stage faults} {
  if {$faults > 0} {
    puts "ERROR: $stage: $faults faults"
    exit 1
  }
  puts "$stage: checks passed"
}
