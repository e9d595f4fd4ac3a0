set design $::env(DESIGN_NAME)
set out_dir $::env(SPARE_DIR)
source flow/checks.tcl
source flow/figures.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(SPARE_START_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PLAN
set groups {}
set cells {}
set group_file [open $::env(SPARE_GROUPS)]
foreach line [split [read $group_file] "\n"] {
  switch [lindex $line 0] {
    group {
      lappend groups [lindex $line 1]
    }
    cell {
      lappend cells [lrange $line 1 5]
    }
  }
}
close $group_file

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

# SPARE CELLS
# Each cell goes to the site that the plan gives it, clear of the wires of
# release 1.3. Every input of a group's cells goes to the group's low tie,
# the clock, reset, scan and enable pins too, so that no spare toggles,
# none is on the clock tree and each flop is held in reset. The high tie
# of a group drives nothing until a fix needs a constant one. Outputs stay
# open.
set added {}
set tie_nets [dict create]
foreach group $groups {
  set net [odb::dbNet_create $block spare_${group}_low]
  $net setSigType SIGNAL
  dict set tie_nets $group $net
}
foreach cell $cells {
  lassign $cell name master_name x y row_orient
  regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} $name -> group kind
  set low_net [dict get $tie_nets $group]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient [expr {$row_orient eq "FS" ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" || ($kind eq "tielo" && [$mterm getIoType] eq "OUTPUT")} {
      $iterm connect $low_net
    }
  }
}
global_connect

# WIRES
# Only the tie nets are new, and they are the only nets without wires.
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -verbose 0
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

filler_placement $::env(FILL_CELLS)
global_connect

# CHANGE LOG
set report [open $out_dir/spare.txt w]
set moved {}
set resized {}
set removed {}
foreach name [dict keys $start_place] {
  set inst [$block findInst $name]
  lassign [dict get $start_place $name] master x y
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved "$name ($x $y) ([join [$inst getLocation]])"
  }
}
set area 0.0
foreach inst $added {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $report "groups: [llength $groups]"
puts $report "spare cells: [llength $added]"
puts $report [format "spare area: %.1f um2" $area]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %s %s (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "tie nets: [dict size $tie_nets]"
puts $report "cells removed: [llength $removed]"
foreach line $removed {
  puts $report "  $line"
}
puts $report "cells resized: [llength $resized]"
foreach line $resized {
  puts $report "  $line"
}
puts $report "cells moved: [llength $moved]"
foreach line $moved {
  puts $report "  $line"
}

# CHECKS
set faults [expr {[llength $removed] + [llength $resized] + [llength $moved]}]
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
close $report

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
foreach key {"groups" "spare cells" "spare area" "tie nets" "cells removed" "cells resized" "cells moved" \
    "router violations" "antenna violations"} {
  puts [exec grep "^$key" $out_dir/spare.txt]
}
stop_on_faults "spare cells" $faults
