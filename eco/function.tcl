set design $::env(DESIGN_NAME)
set out_dir $::env(ECO_PATCH_DIR)
source flow/checks.tcl
source flow/figures.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::test_controls_free 1
set ::clock_tree_built 1
set faults [read_constraints $::env(FUNC_SDC)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_EDITS)

# START STATE
set start_place [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_place [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set old [instance_set]

remove_fillers
global_route -start_incremental

# CONE NETS
# A cone input is the net that the start database has on a register's or
# macro's output pin, or behind a port's input buffer.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_buf_} [$master getName]]} {
      return [output_net [$iterm getInst]]
    }
  }
  return $net
}

proc cone_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    port {
      return [port_net $name]
    }
  }
  error "eco: unknown cone input $source"
}

# NEW CELLS
set touched [dict create]
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin source} $connections {
    set net [cone_net $source]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# REGISTER INPUTS
# The old data net of each register loses a load, and whatever then drives
# nothing is removed, hold buffers included.
set released {}
foreach target $eco_targets {
  lassign $target name pin source
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net [cone_net $source]
  $iterm connect $net
  dict set touched [$net getName] 1
  dict set touched [$old_net getName] 1
  lappend released [list $old_net $name]
}

set removed {}
while {[llength $released] > 0} {
  lassign [lindex $released 0] net register
  set released [lrange $released 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set kept 0
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [is_clock_cell $inst]} {
      set kept 1
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && [$input isInputSignal]} {
        lappend released [list $input_net $register]
        dict set touched [$input_net getName] 1
      }
    }
    lappend removed [list [$inst getName] [$master getName] "old input cone of $register"]
    odb::dbInst_destroy $inst
  }
  if {!$kept} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# A new cell goes to the mean place of the cells that it drives and of the
# cell that drives each of its inputs. The other loads of a cone input are
# left out, since a register's output can reach across the block. All new
# cells start at the mean of the old cells they touch, and thirty rounds let
# the cells deep in a cone settle between its ends.
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drives [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isOutputSignal] != $drives} {
        lappend places [$other getInst]
      }
    }
  }
  return $places
}

set sum_x 0
set sum_y 0
set count 0
foreach inst $added {
  foreach neighbour [neighbours $inst] {
    if {[lsearch -exact $added $neighbour] < 0} {
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
}
foreach inst $added {
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set places [neighbours $inst]
    foreach neighbour $places {
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    if {[llength $places] > 0} {
      $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
    }
  }
}

# PORT BUFFERS
# An input whose first cell lies far from its pin gets a buffer at the pin,
# so that the Liberty models of the block see the buffer's input alone and
# not the wire behind it, which they can only hold as pin capacitance.
set far_port_um 200
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set farthest 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$farthest <= $far_port_um * $dbu} {
    continue
  }
  set stem [regsub -all {[^A-Za-z0-9]+} [$bterm getName] {_}]
  set stem [string trimright $stem _]
  set inner [odb::dbNet_create $block eco1_${stem}_pin]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco1_${stem}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set touched [$net getName] 1
  dict set touched [$inner getName] 1
}

global_connect
place_new_cells $old

# WIRES
# Only the nets whose pins changed lose their wires.
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 0

# ANTENNAS
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $out_dir/drc.rpt -verbose 0
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
}

filler_placement $::env(FILL_CELLS)
global_connect

# CHANGE LOG
set report [open $out_dir/eco.txt w]
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller] || ![dict exists $start_place $name]} {
    continue
  }
  lassign [dict get $start_place $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved "$name ($x $y) ([join [$inst getLocation]])"
  }
}
puts $report "registers changed: [llength $eco_targets]"
foreach target $eco_targets {
  puts $report "  [lindex $target 0]"
}
puts $report "cells added: [llength $added]"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName] ([join [$inst getLocation]])"
}
puts $report "cells removed: [llength $removed]"
foreach cell $removed {
  puts $report "  [join $cell]"
}
puts $report "cells resized: [llength $resized]"
foreach line $resized {
  puts $report "  $line"
}
puts $report "cells moved: [llength $moved]"
foreach line $moved {
  puts $report "  $line"
}
puts $report "nets rerouted: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}

# CHECKS
set markers [regexp -all -line {^\s*violation type} [read [open $out_dir/drc.rpt]]]
puts $report "router violations: $markers"
if {$markers > 0} {
  puts "CHECK routing: $markers violations left, see $out_dir/drc.rpt"
  incr faults
}
puts $report "antenna violations: $antennas"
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
incr faults [check_port_buffers]
close $report

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts [exec head -n 1 $out_dir/eco.txt]
foreach key {"cells added" "cells removed" "cells resized" "cells moved" "nets rerouted" "router violations" "antenna violations"} {
  puts [exec grep "^$key" $out_dir/eco.txt]
}
stop_on_faults "functional ECO" $faults
