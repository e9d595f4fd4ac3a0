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
read_db $::env(ADVANCE_DB)
set ::test_controls_free 1
set ::clock_tree_built 1
set faults [read_constraints $::env(FUNC_SDC)]

# PARASITICS
# Extracted wires where the stage wrote them (ADVANCE_SPEF names the file
# with CORNER for the corner), else the placement estimate.
if {$::env(ADVANCE_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(ADVANCE_SPEF)]
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc edge_arrivals {pin corner} {
  # Early and late arrival of the rising clock edge, derates included
  with_output_to_variable text {report_arrival -scene $corner -digits 5 [get_pins $pin]}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc branch_source {pin} {
  # The clock gate above an SRAM clock pin, past the buffers of its branch
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_clock_cell $inst]} {
        return [branch_source [$inst findITerm A]]
      }
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# ADVANCE OF EACH SRAM CLOCK
# The advance is the mean arrival of the registers that capture the SRAM's
# read data less the arrival at its clock pin. After OCV the SRAM takes its
# late arrival and the registers their early one, and the difference on the
# path that both share, above the branch, is given back.
set block [ord::get_db_block]
set minimum $::env(SRAM_ADVANCE_MINIMUM)
set out [open $::env(ADVANCE_OUT) w]
puts $out [format "%-44s %-4s %7s %8s %9s %7s %9s" sram corner A_CLK captures registers advance "after OCV"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [[$register getMaster] isSequential] && ![[$register getMaster] isBlock]} {
        lappend captures "[$register getName]/CLK"
      }
    }
  }
  set source [branch_source [$inst findITerm A_CLK]]
  foreach corner {slow fast} {
    lassign [edge_arrivals $name/A_CLK $corner] sram_early sram_late
    lassign [edge_arrivals $source $corner] source_early source_late
    set early {}
    set middle {}
    foreach pin $captures {
      lassign [edge_arrivals $pin $corner] capture_early capture_late
      lappend early $capture_early
      lappend middle [expr {($capture_early + $capture_late) / 2.0}]
    }
    if {[llength $captures] == 0 || $sram_late eq "" || $source_late eq ""} {
      puts "CHECK SRAM advance: no arrivals for $name at $corner"
      incr faults
      continue
    }
    set advance [expr {[mean $middle] - ($sram_early + $sram_late) / 2.0}]
    set derated [expr {[mean $early] - $sram_late + $source_late - $source_early}]
    puts $out [format "%-44s %-4s %7.3f %8.3f %9d %7.3f %9.3f" $name $corner \
      [expr {($sram_early + $sram_late) / 2.0}] [mean $middle] [llength $captures] $advance $derated]
    # The read is timed at the slow corner, where the advance must cover it.
    if {$corner eq "slow" && [[$inst getMaster] getName] in $::env(SRAM_ADVANCE_MASTERS) && $derated < $minimum} {
      puts "CHECK SRAM advance: $name arrives ahead of its capture registers by [format %.3f $derated] ns after OCV,\
        under $minimum ns"
      incr faults
    }
  }
}
close $out
puts [read [open $::env(ADVANCE_OUT)]]
stop_on_faults "SRAM advance" $faults
