set design $::env(DESIGN_NAME)
source flow/checks.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/place/${design}_global.odb

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back through
# buffers, inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL" || [llength [[$inst getMaster] getMTerms]] > 6} {
      return ""
    }
  }
  return ""
}

set domains {clk_core {} clk_fabric {}}
set faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    puts "ERROR: [$inst getName] is clocked from '$port'"
    incr faults
    continue
  }
  dict lappend domains $port $inst
}
stop_on_faults "clock domains" $faults

# SYNCHRONIZERS
# The first stage of a synchronizer is always followed in its chain by its
# own second stage, so that no chain ends on it and its output reaches no
# other flop.
set second_stage {}
foreach inst [$block getInsts] {
  if {[string match *first_stage* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        dict set second_stage $inst [$iterm getInst]
      }
    }
  }
}
set followers [dict values $second_stage]

# CHAIN ORDER
# Chains 0 to 6 split the core clock's flops into seven stripes of equal count
# from west to east. Each stripe is walked up its west half and down its east
# half in rows, so that both ends of a chain lie at the south edge, where
# the scan ports are.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops upward band} {
  set rows {}
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend rows [expr {$y / $band}] [list $flop $x]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 0]
    }
    set east [expr {!$east}]
  }
  return $order
}

proc stripes {flops count} {
  set sorted {}
  foreach flop $flops {
    lappend sorted [list $flop [lindex [center $flop] 0]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set total [llength $sorted]
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set stripe {}
    foreach entry [lrange $sorted $first $last] {
      lappend stripe [lindex $entry 0]
    }
    lappend result $stripe
  }
  return $result
}

proc chain_order {flops band} {
  lassign [stripes $flops 2] west east
  return [concat [serpentine $west 1 $band] [serpentine $east 0 $band]]
}

set band [ord::microns_to_dbu 40.0]
set chains {}
set chain_clocks {}
foreach domain {clk_core clk_fabric} count {7 1} {
  set flops {}
  foreach flop [dict get $domains $domain] {
    if {$flop ni $followers} {
      lappend flops $flop
    }
  }
  foreach stripe [stripes $flops $count] {
    set chain {}
    foreach flop [chain_order $stripe $band] {
      lappend chain $flop
      if {[dict exists $second_stage $flop]} {
        lappend chain [dict get $second_stage $flop]
      }
    }
    lappend chains $chain
    lappend chain_clocks $domain
  }
}

# STITCHING
# The RTL ties scan_out low. Synthesis and placement drive that constant
# from a tie cell through buffers and inverters, the last of which becomes
# the port buffer of the chain. The rest is removed once it drives nothing.
# Timing-driven placement may rebuffer the constant into a chain of twenty or
# more cells, so the walk back to the tie cell goes deep.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc constant_path {net} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    lappend path $inst
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master_name]} {
      return $path
    }
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set buffer_master [$db findMaster sg13g2_buf_1]
set dead {}
set report [open $::env(FLOW_DIR)/scan/scan_chains.txt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]

  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set path [constant_path $port_net]
  if {$path eq ""} {
    puts "ERROR: scan_out\[$k\] is not driven by a constant"
    exit 1
  }
  set port_buffer [lindex $path 0]
  if {[string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous
    set path [lrange $path 1 end]
  } else {
    [net_driver $port_net] disconnect
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$port_buffer findITerm X] connect $port_net
    [$port_buffer findITerm A] connect $previous
    $port_buffer setLocation {*}[[lindex $chain end] getOrigin]
    $port_buffer setPlacementStatus PLACED
  }
  lappend dead {*}$path

  puts $report "chain $k [lindex $chain_clocks $k] [llength $chain] scan_in\[$k\] scan_out\[$k\]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
  puts "scan chain $k: [llength $chain] flops"
}
close $report

set removed 1
while {$removed} {
  set removed 0
  foreach inst [lsort -unique $dead] {
    if {[lsearch -exact $dead $inst] < 0} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      set dead [lsearch -all -inline -not -exact $dead $inst]
      set removed 1
    }
  }
}
global_connect

# CHECKS
# Scan enable and test mode stay free, so that shift paths are timed too.
set ::test_controls_free 1
set faults [read_constraints $::env(FUNC_SDC)]
incr faults [check_constraints]
incr faults [check_macros]
incr faults [check_supplies 0]
stop_on_faults "scan stitch" $faults

write_db $::env(FLOW_DIR)/scan/${design}_stitch.odb
