set design $::env(DESIGN_NAME)
set out_dir $::env(METAL_DIR)
source flow/checks.tcl
source flow/figures.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(METAL_START_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# BASE LAYERS AT THE START
# Every cell, fill included, with its master, place and orientation.
proc base_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set start_base [base_state]

# EDIT COMMANDS
# A metal fix only moves pins between nets and adds nets. Both the old and
# the new net of every moved pin are routed again.
set ::touched [dict create]
set ::moves {}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal fix: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal fix: no net $name"
  }
  return $net
}

proc pin_net {cell pin} {
  set net [[[find_cell $cell] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal fix: $cell/$pin is open"
  }
  return $net
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "metal fix: net $name exists"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc output_to {cell pin name} {
  # A spare's open output gets a net of its own.
  set iterm [[find_cell $cell] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal fix: output $cell/$pin is not open"
  }
  set net [new_net $name]
  $iterm connect $net
  dict set ::touched [$net getName] 1
  lappend ::moves "$cell/$pin -> [$net getName]"
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc least_loaded {pattern pin} {
  # The net on this pin of the matching cells with the most room for a load
  set best NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ($best eq "NULL" || [loads $net] < [loads $best])} {
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "metal fix: no net on $pin of $pattern"
  }
  return $best
}

proc move_pin {cell pin net} {
  set iterm [[find_cell $cell] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  lappend ::moves "$cell/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> [$net getName]"
}

proc nearest_reset {cell pattern} {
  # The RESET_B net of the matching asynchronous-reset flop nearest to the
  # cell, among those with room for one more load
  set target [find_cell $cell]
  lassign [$target getLocation] x y
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL" || [loads $net] >= $::env(METAL_MAX_FANOUT)} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "metal fix: no reset net with room near $cell"
  }
  return $best
}

proc chain_insert {cell after} {
  # The new flop follows chain flop $after, and $after's successor follows
  # the new flop.
  set after_q [pin_net $after Q]
  set next {}
  foreach iterm [$after_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next [[$iterm getInst] getName]
    }
  }
  if {[llength $next] != 1} {
    error "metal fix: $after has [llength $next] scan successors"
  }
  set next [lindex $next 0]
  move_pin $cell SCE [pin_net $after SCE]
  move_pin $cell SCD $after_q
  move_pin $next SCD [pin_net $cell Q]
  lappend ::chain_moves "$cell after $after"
}

set ::chain_moves {}
global_route -start_incremental
source $::env(METAL_EDITS)

# WIRES
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 0

# CHECKS
# No cell may be added, removed, moved or swapped, fill included. An
# antenna violation fails the stage, since a diode would be a new cell.
set faults 0
set end_base [base_state]
set changed 0
foreach name [lsort -unique [concat [dict keys $start_base] [dict keys $end_base]]] {
  if {![dict exists $start_base $name] || ![dict exists $end_base $name] ||
      [dict get $start_base $name] ne [dict get $end_base $name]} {
    puts "CHECK base layers: cell $name changed"
    incr changed
  }
}
incr faults $changed
set markers [regexp -all -line {^\s*violation type} [read [open $out_dir/drc.rpt]]]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$markers > 0} {
  puts "CHECK routing: $markers violations left, see $out_dir/drc.rpt"
  incr faults
}
if {$antennas > 0} {
  puts "CHECK antennas: $antennas nets"
  incr faults
}
incr faults [check_supplies 1]

# Every net of the fix stays within the cells' fanout limit. Tie nets
# carry a constant and have none.
set max_fanout $::env(METAL_MAX_FANOUT)
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[loads $net] > $max_fanout} {
    puts "CHECK fanout: $name has [loads $net] loads, at most $max_fanout"
    incr faults
  }
}

set report [open $out_dir/metal.txt w]
puts $report "pins moved: [llength $::moves]"
foreach move $::moves {
  puts $report "  $move"
}
puts $report "nets routed: [dict size $::touched]"
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  set length 0.0
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  }
  puts $report [format "  %-40s %3d loads %7.1f um" $name [expr {$net eq "NULL" ? 0 : [loads $net]}] $length]
}
puts $report "cells changed: $changed"
puts $report "chain inserts: [llength $::chain_moves]"
foreach move $::chain_moves {
  puts $report "  $move"
}
puts $report "router violations: $markers"
puts $report "antenna violations: $antennas"
close $report

# Spare cells with a pin on a new net, for the inventory
set used [open $out_dir/used.txt w]
foreach cell [lsort -unique [lmap move $::moves {lindex [split $move /] 0}]] {
  if {[string match spare_* $cell]} {
    puts $used $cell
  }
}
close $used

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
foreach key {"pins moved" "nets routed" "cells changed" "router violations" "antenna violations"} {
  puts [exec grep "^$key" $out_dir/metal.txt]
}
stop_on_faults "metal fix" $faults
