# SRAM ENABLE AND WRITE REGISTERS
# The enable and write registers of the eight SRAMs lose their asynchronous
# clear. Each one's RESET_B leaves its unit's reset tree for the nearest
# short tie-high net of a register of the same SRAM that takes no reset
# (address, data or mask). A reset that falls just before the edge that
# loads them must not find the enable or write register at 1 with the
# address or data register left as it was, so the table's registers and
# the line buffers' enable registers take their D from the net that enables
# the clock gate of their address or data register, where synthesis gave
# them copies through buffers. The line buffers' write registers keep their
# D, because a branch to their data gate's enable net runs along the unit's
# clock tree and slows it.

# WIRE TRIMMING
# A pin that leaves a routed net takes with it only the wire that led to it
# alone. The rest of the net keeps the route it had, because a net routed
# again can take a new way along a clock net and couple to it.
proc wire_paths {net} {
  # The wire as the router writes it, one segment, via or patch a path
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  set path {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      if {$path ne {}} {
        lappend paths $path
      }
      set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule [$decoder getRule] \
        points {} end {}]
      continue
    }
    if {$path eq {}} {
      error "metal fix: [$net getName] has a wire that does not start with a path"
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      dict lappend path points $point
      if {[llength [dict get $path points]] == 2} {
        dict set path end segment
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict set path end [list tech_via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict set path end [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      dict set path end [list patch [$decoder getRect]]
    } else {
      error "metal fix: [$net getName] has wire code $op, which trimming does not read"
    }
    if {[llength [dict get $path points]] > 2 ||
        ([dict get $path end] ne {} && [llength [dict get $path points]] != ([dict get $path end] eq "segment" ? 2 : 1))} {
      error "metal fix: [$net getName] has a path of more than one shape"
    }
  }
  if {$path ne {}} {
    lappend paths $path
  }
  foreach path $paths {
    if {[dict get $path end] eq {}} {
      error "metal fix: [$net getName] has a path with no shape"
    }
  }
  return $paths
}

proc path_layers {path} {
  set end [dict get $path end]
  if {[lindex $end 0] in {tech_via via}} {
    set via [lindex $end 1]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [[dict get $path layer] getName]
}

proc trim_wire {net iterms} {
  # Cuts the wire back from the given pins to the first point that still
  # leads to another pin, and returns the length cut in um
  if {[$net getWire] eq "NULL"} {
    return 0.0
  }
  set paths [wire_paths $net]

  # Nodes are wire ends and via points, named by layer and place.
  set nodes [dict create]
  set index 0
  foreach path $paths {
    lassign [lindex [dict get $path points] 0] x y
    foreach layer [path_layers $path] {
      dict set nodes "$layer $x $y" 1
    }
    if {[dict get $path end] eq "segment"} {
      lassign [lindex [dict get $path points] 1] x y
      dict set nodes "[[dict get $path layer] getName] $x $y" 1
    }
  }

  # Edges join nodes: a via its two layers, a segment each pair of
  # neighbours along it. A patch joins nothing.
  set edges {}
  set node_edges [dict create]
  foreach path $paths {
    set end [dict get $path end]
    set first [lindex [dict get $path points] 0]
    if {[lindex $end 0] in {tech_via via}} {
      lassign [path_layers $path] bottom top
      lassign $first x y
      set ends [list "$bottom $x $y" "$top $x $y"]
      lappend edges [list $index {*}$ends]
    } elseif {$end eq "segment"} {
      set layer [[dict get $path layer] getName]
      lassign $first x1 y1
      lassign [lindex [dict get $path points] 1] x2 y2
      set along {}
      foreach node [dict keys $nodes] {
        lassign $node node_layer x y
        if {$node_layer ne $layer} {
          continue
        }
        if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
          lappend along [list $y $node]
        } elseif {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
          lappend along [list $x $node]
        } elseif {$x1 != $x2 && $y1 != $y2} {
          error "metal fix: [$net getName] has a diagonal segment"
        }
      }
      set along [lsort -integer -index 0 $along]
      for {set i 1} {$i < [llength $along]} {incr i} {
        lappend edges [list $index [lindex $along [expr {$i - 1}] 1] [lindex $along $i 1]]
      }
    }
    incr index
  }
  set edge_index 0
  foreach edge $edges {
    foreach node [lrange $edge 1 2] {
      dict lappend node_edges $node $edge_index
    }
    incr edge_index
  }

  # Pins hold the nodes that lie on their shapes.
  set cut_pins [dict create]
  foreach iterm $iterms {
    dict set cut_pins [$iterm getName] 1
  }
  set kept_nodes [dict create]
  set cut_nodes {}
  foreach iterm [$net getITerms] {
    set cut [dict exists $cut_pins [$iterm getName]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set layer [$layer getName]
      foreach node [dict keys $nodes] {
        lassign $node node_layer x y
        if {$node_layer eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          if {$cut} {
            lappend cut_nodes $node
          } else {
            dict set kept_nodes $node 1
          }
        }
      }
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    error "metal fix: [$net getName] reaches a port, which trimming does not handle"
  }

  # A node that no other pin holds and that has one live edge at most goes,
  # with that edge, from the cut pins inward.
  set dead_edges [dict create]
  set dead_nodes [dict create]
  set queue $cut_nodes
  while {[llength $queue] > 0} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kept_nodes $node] || [dict exists $dead_nodes $node]} {
      continue
    }
    set live {}
    foreach edge_id [expr {[dict exists $node_edges $node] ? [dict get $node_edges $node] : {}}] {
      if {![dict exists $dead_edges $edge_id]} {
        lappend live $edge_id
      }
    }
    if {[llength $live] > 1} {
      continue
    }
    dict set dead_nodes $node 1
    foreach edge_id $live {
      dict set dead_edges $edge_id 1
      foreach other [lrange [lindex $edges $edge_id] 1 2] {
        if {$other ne $node} {
          lappend queue $other
        }
      }
    }
  }
  foreach node $cut_nodes {
    if {![dict exists $dead_nodes $node]} {
      error "metal fix: the wire of [$net getName] cannot be cut back from $node"
    }
  }

  # Each path keeps its live edges, a segment shortened to their span and a
  # patch only on a live node.
  set path_edges [dict create]
  set edge_id 0
  foreach edge $edges {
    dict lappend path_edges [lindex $edge 0] $edge_id
    incr edge_id
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set cut_length 0
  set kept {}
  set index 0
  foreach path $paths {
    set end [dict get $path end]
    set first [lindex [dict get $path points] 0]
    if {[lindex $end 0] eq "patch"} {
      lassign $first x y
      set live 0
      set node "[[dict get $path layer] getName] $x $y"
      foreach edge_id [expr {[dict exists $node_edges $node] ? [dict get $node_edges $node] : {}}] {
        if {![dict exists $dead_edges $edge_id]} {
          set live 1
        }
      }
      if {$live} {
        lappend kept $path
      }
    } elseif {[lindex $end 0] in {tech_via via}} {
      if {![dict exists $dead_edges [dict get $path_edges $index]]} {
        lappend kept $path
      }
    } else {
      set live_points {}
      foreach edge_id [dict get $path_edges $index] {
        if {![dict exists $dead_edges $edge_id]} {
          foreach node [lrange [lindex $edges $edge_id] 1 2] {
            lappend live_points [lrange $node 1 2]
          }
        }
      }
      set second [lindex [dict get $path points] 1]
      lassign $first x1 y1
      lassign $second x2 y2
      set full [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$live_points eq {}} {
        incr cut_length $full
      } else {
        set axis [expr {$x1 == $x2 ? 1 : 0}]
        set span [lsort -integer -unique [lmap point $live_points {lindex $point $axis}]]
        set low [lindex $span 0]
        set high [lindex $span end]
        if {[lindex $first $axis] > [lindex $second $axis]} {
          set span [list $high $low]
        } else {
          set span [list $low $high]
        }

        # An end that stays keeps its point and extension.
        set points {}
        foreach coordinate $span {
          if {$coordinate == [lindex $first $axis]} {
            lappend points $first
          } elseif {$coordinate == [lindex $second $axis]} {
            lappend points $second
          } elseif {$axis == 0} {
            lappend points [list $coordinate $y1]
          } else {
            lappend points [list $x1 $coordinate]
          }
        }
        incr cut_length [expr {$full - ($high - $low)}]
        dict set path points $points
        lappend kept $path
      }
    }
    incr index
  }

  # The wire is written again from the paths that stay.
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $kept {
    if {[dict get $path rule] eq "NULL"} {
      $encoder newPath [dict get $path layer] [dict get $path type]
    } else {
      $encoder newPath [dict get $path layer] [dict get $path type] [dict get $path rule]
    }
    foreach point [dict get $path points] {
      $encoder addPoint {*}$point
    }
    set end [dict get $path end]
    switch [lindex $end 0] {
      tech_via {
        $encoder addTechVia [lindex $end 1]
      }
      via {
        $encoder addVia [lindex $end 1]
      }
      patch {
        $encoder addRect {*}[lindex $end 1]
      }
    }
  }
  $encoder end
  return [expr {$cut_length / double($units)}]
}

proc move_trimmed {cell pin net} {
  # Moves a pin to another net. The old net keeps its route, cut back from
  # the pin, and the new net keeps its own, so that the router only adds a
  # branch to the pin. Neither goes on the list of nets routed again.
  set iterm [[find_cell $cell] findITerm $pin]
  set old [$iterm getNet]
  set cut [trim_wire $old [list $iterm]]
  $iterm disconnect
  $iterm connect $net
  lappend ::moves "$cell/$pin [$old getName] -> [$net getName]"
  lappend ::wire_edits [format "%-10s cut back %6.1f um from %s/%s" [$old getName] $cut $cell $pin]
  lappend ::wire_edits [format "%-10s branch added to %s/%s" [$net getName] $cell $pin]
}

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
  move_trimmed $cell RESET_B [nearest_tie_high $cell $prefix]

  # A reset buffer left without loads, and so without wire, gives up its
  # output net, as a spare cell has none.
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
  if {[loads $enable] >= $::env(METAL_MAX_FANOUT)} {
    error "metal fix: [$enable getName] has no room for $cell/D"
  }
  move_trimmed $cell D $enable
}

proc release_sram_pins {write_gate} {
  # The calibration table's slot register selects the pin address, so it
  # loses its clear too, as does its served flag, whose clear ahead of the
  # request would grant a slot in reset. Where the table loads its data
  # through a gate of its own, the write register shares that gate's enable
  # net.

  # The edits stay outside the stage's incremental global route, which would
  # take wire off every net they touch and lay it again. The detailed router
  # then only adds the branches to the moved pins.
  global_route -end_incremental
  set ::wire_edits {}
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
  }

  global_route -start_incremental

  set report [open $::env(METAL_DIR)/wire_edits.txt w]
  puts $report [join $::wire_edits \n]
  close $report
}
