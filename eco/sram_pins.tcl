# SRAM ENABLE AND WRITE REGISTERS
# The enable and write registers of the eight SRAMs lose their asynchronous
# clear. Each one's RESET_B leaves its unit's reset tree for the nearest
# short tie-high net of a register of the same SRAM that takes no reset
# (address, data or mask). A reset that falls
# just before the edge that loads them must not find the enable or write
# register at 1 with the address or data register left as it was, so each
# takes its D from the net that enables the clock gate of its address or
# data register, where synthesis gave them copies through buffers.
proc constant_level {net} {
  # The level of a net driven from a tie cell through buffers and
  # inverters, or an error for any other net
  set invert 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "metal fix: [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
      sg13g2_tiehi {
        return [expr {1 ^ $invert}]
      }
      sg13g2_tielo {
        return [expr {0 ^ $invert}]
      }
      sg13g2_buf_* {}
      sg13g2_inv_* {
        set invert [expr {1 ^ $invert}]
      }
      default {
        error "metal fix: [$net getName] is driven by $master, not from a tie cell"
      }
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc nearest_tie_high {cell prefix} {
  # The RESET_B net of the nearest cell whose name starts with the prefix,
  # among those held high with room for one more load
  lassign [[find_cell $cell] getLocation] x y
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[loads $net] >= $::env(METAL_MAX_FANOUT) || [catch {constant_level $net} level] || $level != 1} {
      continue
    }
    if {[lsearch -exact $::noisy_ties [$net getName]] >= 0} {
      continue
    }

    # A long tie-high net couples a large glitch from its neighbours, and a
    # new branch adds to it, so only short ones take the load.
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getLength] > 150 * [[ord::get_db_block] getDbUnitsPerMicron]} {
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
    error "metal fix: no tie-high net with room near $cell"
  }
  return $best
}

proc release_clear {cell prefix} {
  set old [pin_net $cell RESET_B]
  if {[catch {constant_level $old}] == 0} {
    error "metal fix: $cell has no reset on RESET_B"
  }
  move_pin $cell RESET_B [nearest_tie_high $cell $prefix]

  # A reset buffer left without loads gives up its output net, as a spare
  # cell has none.
  if {[loads $old] == 0} {
    set driver [$old getFirstOutput]
    lappend ::moves "[[$driver getInst] getName]/[[$driver getMTerm] getName] [$old getName] -> (open)"
    $driver disconnect
    odb::dbNet_destroy $old
  }
}

proc signal_root {net} {
  # The net that a chain of buffers and inverters starts from, and the
  # number of inversions on the way
  set invert 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
    } elseif {[string match sg13g2_inv_* $master]} {
      set invert [expr {1 ^ $invert}]
    } else {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] $invert]
}

proc share_gate_net {cell gate} {
  # The register takes its D from the net on its clock gate's enable, so
  # that no buffer delay lies between the two captures. Both nets must carry
  # the same signal.
  set data [pin_net $cell D]
  set enable [pin_net $gate GATE]
  if {$data eq $enable} {
    return
  }
  if {[signal_root $data] ne [signal_root $enable]} {
    error "metal fix: $cell/D and $gate/GATE carry different signals"
  }
  move_pin $cell D $enable
}

proc release_sram_pins {write_gate} {
  # The calibration table's slot register selects the pin address, so it
  # loses its clear too, as does its served flag, whose clear ahead of the
  # request would grant a slot in reset. Where the table loads its data
  # through a gate of its own, the write register shares that gate's enable
  # net.
  set enable {u_cal_table.memory_enable$_DFF_PP0_}
  set write {u_cal_table.memory_write$_DFF_PP0_}
  release_clear {u_cal_table.table_slot$_DFF_PP0_} u_cal_table.
  release_clear {u_cal_table.served$_DFF_PP0_} u_cal_table.
  release_clear $enable u_cal_table.
  release_clear $write u_cal_table.
  share_gate_net $enable u_cal_table.u_pin_gate.u_cell
  if {$write_gate ne ""} {
    share_gate_net $write $write_gate
  }

  for {set buffer 0} {$buffer < 7} {incr buffer} {
    set unit "u_line_buffer.g_buffer\\\[$buffer\\\]"
    release_clear "$unit.enable_register\$_DFF_PP0_" "$unit."
    release_clear "$unit.memory_write\$_DFF_PP0_" "$unit."
    share_gate_net "$unit.enable_register\$_DFF_PP0_" "$unit.u_address_gate.u_cell"
    share_gate_net "$unit.memory_write\$_DFF_PP0_" "$unit.u_data_gate.u_cell"
  }
}
