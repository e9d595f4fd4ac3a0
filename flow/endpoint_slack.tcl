source flow/checks.tcl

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
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
set mode func
if {[info exists ::env(SLACK_MODE)]} {
  set mode $::env(SLACK_MODE)
}
set faults [read_constraints [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]]
stop_on_faults "constraints" $faults
read_spef -corner slow $::env(SLACK_SLOW_SPEF)
read_spef -corner fast $::env(SLACK_FAST_SPEF)

# SLACK AT THE GIVEN DATA PINS
# Setup at slow and hold at fast in the mode, on sign-off's parasitics,
# without its derates. Each register in SLACK_LEAVES_OF adds the data and
# scan-in pins of every register on its clock leaf.
set pins $::env(SLACK_PINS)
if {[info exists ::env(SLACK_LEAVES_OF)]} {
  foreach cell $::env(SLACK_LEAVES_OF) {
    set net [[[[ord::get_db_block] findInst $cell] findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "slack: $cell has no clock"
    }
    puts "leaf [$net getName] of $cell"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach pin {D SCD} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend pins "[$inst getName]/$pin"
        }
      }
    }
  }
}
puts "mode $mode"
puts [format "%-56s %9s %9s" pin "setup" "hold"]
foreach pin [lsort -unique [lmap pin $pins {string map {\\ ""} $pin}]] {
  set slacks {}
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $corner] 0]
    if {$path eq ""} {
      lappend slacks "untimed"
    } else {
      lappend slacks [format %.3f [sta::time_sta_ui [$path slack]]]
    }
  }
  puts [format "%-56s %9s %9s" $pin {*}$slacks]
}
