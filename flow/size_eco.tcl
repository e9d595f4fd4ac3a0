set design $::env(DESIGN_NAME)
set out_dir $::env(SIZE_DIR)
source flow/checks.tcl
source flow/figures.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(SIZE_START_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START STATE
# Every cell but fill, with its master, place and orientation
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}
set start_state [cell_state]

# EDIT COMMANDS
# A sizing fix swaps a cell for a larger one of the same function. The
# cell keeps its pins and nets, and every net on it is routed again. A net
# can also get a wider routing rule.
set ::resized [dict create]
set ::touched [dict create]

proc resize {cell from to} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    error "size fix: no cell $cell"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $from} {
    error "size fix: $cell is $master, not $from"
  }
  set new_master [[ord::get_db] findMaster $to]
  if {$new_master eq "NULL"} {
    error "size fix: no master $to"
  }
  if {![$inst swapMaster $new_master]} {
    error "size fix: $to does not take the pins of $from on $cell"
  }
  dict set ::resized $cell [list $from $to]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
}

proc space {name} {
  # A long victim gets double width and spacing on Metal2 to Metal5, which
  # halves its resistance and moves its neighbours a track away.
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "size fix: no net $name"
  }
  if {[[ord::get_db_block] findNonDefaultRule noise_space] eq "NULL"} {
    create_ndr -name noise_space -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
  }
  assign_ndr -ndr noise_space -net $name
  dict set ::spaced $name 1
  dict set ::touched $name 1
}
set ::spaced [dict create]

remove_fillers
global_route -start_incremental
source $::env(SIZE_EDITS)

# PLACEMENT
# Only the resized cells may move, to the nearest free sites; every other
# cell holds its place.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $::resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
release_cells $held

# WIRES
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
# The cells of the edit list change master and may move. Nothing else is
# added, removed, moved or swapped, fill apart.
set faults 0
set end_state [cell_state]
set moved {}
foreach name [lsort -unique [concat [dict keys $start_state] [dict keys $end_state]]] {
  if {![dict exists $start_state $name] || ![dict exists $end_state $name]} {
    puts "CHECK cells: $name added or removed"
    incr faults
    continue
  }
  lassign [dict get $start_state $name] master x y orient
  lassign [dict get $end_state $name] end_master end_x end_y end_orient
  if {[dict exists $::resized $name]} {
    if {$end_master ne [lindex [dict get $::resized $name] 1]} {
      puts "CHECK cells: $name is $end_master"
      incr faults
    }
    if {$x != $end_x || $y != $end_y || $orient ne $end_orient} {
      lappend moved [list $name [expr {($end_x - $x) / double($dbu)}] [expr {($end_y - $y) / double($dbu)}]]
    }
  } elseif {[dict get $start_state $name] ne [dict get $end_state $name]} {
    puts "CHECK cells: $name changed"
    incr faults
  }
}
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
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp -nocase {error|violation} $log]} {
  incr faults
}
incr faults [check_supplies 1]

# CHANGE LOG
set report [open $out_dir/size.txt w]
puts $report "cells resized: [dict size $::resized]"
foreach name [lsort [dict keys $::resized]] {
  puts $report "  $name [join [dict get $::resized $name] { -> }]"
}
puts $report "cells moved: [llength $moved]"
foreach move $moved {
  puts $report [format "  %-40s dx %7.2f um dy %7.2f um" {*}$move]
}
puts $report "nets routed: [dict size $::touched]"
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
  }
  set rule [expr {[dict exists $::spaced $name] ? " noise_space" : ""}]
  puts $report [format "  %-40s %7.1f um%s" $name $length $rule]
}
puts $report "nets with the wide rule: [dict size $::spaced]"
puts $report "router violations: $markers"
puts $report "antenna violations: $antennas"
close $report

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
foreach key {"cells resized" "cells moved" "nets routed" "nets with the wide rule" "router violations" "antenna violations"} {
  puts [exec grep "^$key" $out_dir/size.txt]
}
stop_on_faults "size fix" $faults
