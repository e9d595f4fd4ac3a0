set design $::env(DESIGN_NAME)
source flow/checks.tcl
source flow/figures.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUDGET_DB)
set ::clock_tree_built 1
set faults [read_constraints $::env(FUNC_SDC)]
stop_on_faults "constraints" $faults
read_spef $::env(BUDGET_SPEF)

# UNITS
set units {}
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] "\n"] {
  if {[lindex $line 0] eq "unit"} {
    dict set units [lindex $line 1] [lrange $line 2 end]
  }
}
close $plan

# SETUP SLACK AT THE UNIT'S REGISTERS
# Worst slack of every register data pin of the unit at the slow corner in
# func, and the 10th percentile and median over those pins. With
# BUDGET_SKIP_SRAM_READS set, registers whose data pin an SRAM output drives
# are left out. The read takes their whole cycle, so no fix can stand in
# front of them, and their slack says nothing about the unit's reach.
set skip_reads [expr {[info exists ::env(BUDGET_SKIP_SRAM_READS)] && $::env(BUDGET_SKIP_SRAM_READS)}]
proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set out [open $::env(BUDGET_REPORT) w]
puts $out [format "%-10s %9s %8s %8s %8s" unit registers worst p10 median]
dict for {unit patterns} $units {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL" && $skip_reads && [$iterm getNet] ne "NULL"} {
          foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
              set iterm NULL
            }
          }
        }
        if {$iterm ne "NULL"} {
          lappend pins [get_pins -of_objects [get_cells $name] -filter "name == D"]
        }
        break
      }
    }
  }
  set slacks {}
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend slacks [sta::time_sta_ui [$path_end slack]]
  }
  set slacks [lsort -real $slacks]
  puts $out [format "%-10s %9d %8.3f %8.3f %8.3f" $unit [llength $slacks] [lindex $slacks 0] \
    [percentile $slacks 0.1] [percentile $slacks 0.5]]
}
close $out
puts [exec cat $::env(BUDGET_REPORT)]
