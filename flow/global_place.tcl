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
read_db $::env(FLOW_DIR)/pdn/$design.odb
# Scan enable and test mode stay free, so that shift paths are timed too.
set ::test_controls_free 1
set faults [read_constraints $::env(FUNC_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TOOL_SETTINGS) ne ""} {
  source $::env(TOOL_SETTINGS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbpq_* sg13g2_dfrbp_*}

set block [ord::get_db_block]

# SRAM INTERFACE REGISTERS
# Each SRAM's registers are put in the rows along its pin edge, in the order
# of their pins, and held there while the rest is placed. A register is
# joined to a pin directly or through one gate (read half-select, write-data
# copies, mask decode).
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc interface_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 80} {
      continue
    }
    set input [$iterm isInputSignal]
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set neighbours [expr {$input ? [list [net_driver $net]] : [net_loads $net]}]
    foreach inst $neighbours {
      if {$inst eq "NULL" || $inst eq $sram} {
        continue
      }
      if {[is_register $inst]} {
        lappend registers [list $inst $pin_x]
        continue
      }
      foreach far [$inst getITerms] {
        set far_net [$far getNet]
        if {$far_net eq "NULL" || $far_net eq $net || [$far_net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$input && [$far isInputSignal]} {
          set candidates [list [net_driver $far_net]]
        } elseif {!$input && [$far isOutputSignal]} {
          set candidates [net_loads $far_net]
        } else {
          continue
        }
        foreach candidate $candidates {
          if {$candidate ne "NULL" && [is_register $candidate]} {
            lappend registers [list $candidate $pin_x]
          }
        }
      }
    }
  }
  return $registers
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set core [$block getCoreArea]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set held {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$sram getBBox]
  # R0 has its pins on the bottom edge, MX on the top edge.
  if {[$sram getOrient] eq "R0"} {
    set first_row [expr {[$core yMin] + $row_height * (([$box yMin] - $halo - [$core yMin]) / $row_height - 1)}]
    set step [expr {-$row_height}]
  } else {
    set first_row [expr {[$core yMin] + $row_height * int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_height))}]
    set step $row_height
  }

  set registers {}
  foreach entry [lsort -integer -index 1 [interface_registers $sram]] {
    lassign $entry inst pin_x
    if {![dict exists $held $inst]} {
      dict set held $inst 1
      lappend registers $entry
    }
  }
  set length 0
  foreach entry $registers {
    incr length [[[lindex $entry 0] getMaster] getWidth]
  }
  set rows [expr {max(1, int(ceil(1.25 * $length / ([$box xMax] - [$box xMin]))))}]

  # Rows are filled in turn, each from left to right, so every register
  # stays close to the x of its pin.
  set next_x {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend next_x [$box xMin]
  }
  set index 0
  foreach entry $registers {
    lassign $entry inst pin_x
    set row [expr {$index % $rows}]
    set width [[$inst getMaster] getWidth]
    set site_x [expr {[$core xMin] + $site_width * (($pin_x - $width / 2 - [$core xMin]) / $site_width)}]
    set x [expr {max([lindex $next_x $row], $site_x)}]
    set x [expr {min($x, [$box xMax] - $width)}]
    set y [expr {$first_row + $row * $step}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset next_x $row [expr {$x + $width}]
    incr index
  }
  puts "[$sram getName]: [llength $registers] registers in $rows rows"

  # With PLACE_SRAM_GATES set, a gate whose output reaches this SRAM's
  # registers alone (write-data select, address select, enables) takes the
  # rows behind them at its register's x. Left free, such a gate shares its
  # inputs with the same gates of the other SRAMs and drifts toward them,
  # which on the grid floorplan leaves it up to half a millimetre from its
  # register, on the far side of another SRAM. The gates one level further
  # back stay free, because holding them too pulled the shared write data of
  # M1W and NW up the west die edge past M1W.
  if {!$::env(PLACE_SRAM_GATES)} {
    continue
  }
  set own {}
  foreach entry $registers {
    dict set own [lindex $entry 0] 1
  }
  set gates {}
  set length 0
  foreach entry $registers {
    set register [lindex $entry 0]
    set data [$register findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || [llength [[$data getNet] getBTerms]] > 0} {
      continue
    }
    set gate [net_driver [$data getNet]]
    if {$gate eq "NULL" || [dict exists $held $gate] || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} {
      continue
    }
    set alone 1
    foreach load [net_loads [$data getNet]] {
      if {![dict exists $own $load]} {
        set alone 0
      }
    }
    if {$alone} {
      dict set held $gate 1
      lappend gates [list $gate [expr {[lindex [$register getLocation] 0] + [[$register getMaster] getWidth] / 2}]]
      incr length [[$gate getMaster] getWidth]
    }
  }
  if {[llength $gates] == 0} {
    continue
  }
  set gate_rows [expr {max(1, int(ceil(1.25 * $length / ([$box xMax] - [$box xMin]))))}]
  set next_x [lrepeat $gate_rows [$box xMin]]
  set index 0
  foreach entry [lsort -integer -index 1 $gates] {
    lassign $entry inst target_x
    set row [expr {$index % $gate_rows}]
    set width [[$inst getMaster] getWidth]
    set site_x [expr {[$core xMin] + $site_width * (($target_x - $width / 2 - [$core xMin]) / $site_width)}]
    set x [expr {min(max([lindex $next_x $row], $site_x), [$box xMax] - $width)}]
    set y [expr {$first_row + ($rows + $row) * $step}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset next_x $row [expr {$x + $width}]
    incr index
  }
  puts "[$sram getName]: [llength $gates] gates in $gate_rows rows behind the registers"
}

# EAST STRIP
# The registers and clock gates that match PLACE_EAST_CELLS start in the
# strip between the line-buffer column and the east edge, in rows ordered by
# the height of the east pin of their bit, and are held there while the
# rest is placed. A register without a bit of an east pin takes the height
# of PLACE_EAST_ANCHOR.
if {$::env(PLACE_EAST_CELLS) ne ""} {
  set east_pins {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMax] >= [[$block getDieArea] xMax]} {
      dict set east_pins [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set strip_x [$core xMin]
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] isBlock]} {
      set strip_x [expr {max($strip_x, [[$sram getBBox] xMax] + $halo)}]
    }
  }
  set anchor_y [dict get $east_pins $::env(PLACE_EAST_ANCHOR)]
  set east {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![is_register $inst] && [$master findMTerm GCLK] eq "NULL"} {
      continue
    }
    foreach pattern $::env(PLACE_EAST_CELLS) {
      if {[string match $pattern $name]} {
        set target $anchor_y
        if {[regexp {\[(\d+)\](?:\$[^.]*)?$} $name -> bit]} {
          foreach port [list "m_axis_tdata\[$bit\]" [expr {$bit == 64 ? "m_axis_tlast" : "m_axis_tuser\[0\]"}]] {
            if {[dict exists $east_pins $port] && ($bit < 64 || ![string match m_axis_tdata* $port])} {
              set target [dict get $east_pins $port]
              break
            }
          }
        }
        lappend east [list $inst $target]
        break
      }
    }
  }

  # The rows are filled to PLACE_EAST_FILL of their length, from the row
  # nearest the mean target up and down in turn, so that every register
  # stays close to the height of its pin.
  set strip_width [expr {[$core xMax] - $strip_x}]
  set east [lsort -integer -index 1 $east]
  set length 0
  foreach entry $east {
    incr length [[[lindex $entry 0] getMaster] getWidth]
  }
  set rows [expr {int(ceil(double($length) / ($::env(PLACE_EAST_FILL) * $strip_width)))}]
  set targets [lmap entry $east {lindex $entry 1}]
  set middle [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
  set first_row [expr {[$core yMin] + $row_height * (($middle - [$core yMin]) / $row_height - $rows / 2)}]
  set per_row [expr {int(ceil(double([llength $east]) / $rows))}]
  set index 0
  foreach entry $east {
    lassign $entry inst target
    set row [expr {$index / $per_row}]
    set slot [expr {$index % $per_row}]
    set y [expr {$first_row + $row * $row_height}]
    set x [expr {$strip_x + $site_width * (($slot * $strip_width / $per_row) / $site_width)}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set held $inst 1
    incr index
  }
  puts "east strip: [llength $east] registers and gates in $rows rows from x [ord::dbu_to_microns $strip_x]"
}

# READ MULTIPLEXER
# The gates that take the line buffers' capture registers, and the gates
# that they drive, are the read multiplexer: the 448 read nets end on them.
# Left free, they gather at one corner of the centre gap, and every bus
# reaches them through the few gcells there. With PLACE_READ_MUX_PADDING
# set, each keeps that many empty sites on both sides. With
# PLACE_READ_MUX_BAND set ("low high" in um), they are placed in a band of
# that height across the centre gap, between the SRAM columns, so that the
# buses cross the gap at many places.
set mux_gates {}
if {$::env(PLACE_READ_MUX_PADDING) > 0 || $::env(PLACE_READ_MUX_BAND) ne ""} {
  set capture_registers {}
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::env(PLACE_READ_MUX_MASTER)} {
      continue
    }
    foreach iterm [$sram getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [net_loads [$iterm getNet]] {
        if {[is_register $load]} {
          dict set capture_registers $load 1
        }
      }
    }
  }
  set level [dict keys $capture_registers]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach inst $level {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [net_loads [$iterm getNet]] {
          if {![[$load getMaster] isSequential] && ![[$load getMaster] isBlock] && ![dict exists $held $load]} {
            dict set mux_gates $load 1
            lappend next $load
          }
        }
      }
    }
    set level $next
  }
  puts "read multiplexer: [dict size $capture_registers] capture registers, [dict size $mux_gates] gates"
}

if {$::env(PLACE_READ_MUX_PADDING) > 0} {
  set padding $::env(PLACE_READ_MUX_PADDING)
  set_placement_padding -instances [lmap inst [dict keys $mux_gates] {$inst getName}] -left $padding -right $padding
  puts "read multiplexer: padded by $padding sites"
}

set mux_region NULL
if {$::env(PLACE_READ_MUX_BAND) ne ""} {
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set gap_west [$core xMin]
  set gap_east [$core xMax]
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    set box [$sram getBBox]
    if {[$box xMax] < $middle_x} {
      set gap_west [expr {max($gap_west, [$box xMax] + $halo)}]
    } elseif {[$box xMin] > $middle_x} {
      set gap_east [expr {min($gap_east, [$box xMin] - $halo)}]
    }
  }
  lassign $::env(PLACE_READ_MUX_BAND) band_low band_high
  if {$::env(PLACE_READ_MUX_WEST) ne ""} {
    set gap_west [expr {max($gap_west, [ord::microns_to_dbu $::env(PLACE_READ_MUX_WEST)])}]
  }
  set mux_region [odb::dbRegion_create $block read_multiplexer]
  $mux_region setRegionType INCLUSIVE
  odb::dbBox_create $mux_region $gap_west [ord::microns_to_dbu $band_low] $gap_east [ord::microns_to_dbu $band_high]
  set mux_group [odb::dbGroup_create $mux_region read_multiplexer]
  foreach inst [dict keys $mux_gates] {
    $mux_group addInst $inst
  }
  puts [format "read multiplexer: band x %.2f to %.2f um, y %s to %s um" \
    [ord::dbu_to_microns $gap_west] [ord::dbu_to_microns $gap_east] $band_low $band_high]
}

# GLOBAL PLACEMENT
# With PLACE_ROUTE_RESERVE set, the placer judges its routes against the
# tracks that the global router leaves after its reserves. Without it the
# placer sees every track free, and a gcell that is over the reserve still
# counts as routable there.
if {$::env(PLACE_ROUTE_RESERVE)} {
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
}

# Timing-driven placement buffers nets for the clock as it goes; with
# PLACE_TIMING_DRIVEN at 0 the later repairs alone add buffers.
set placement_options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options -routability_driven -density $::env(PLACE_DENSITY)

dict for {inst flag} $held {
  $inst setPlacementStatus PLACED
}
# The band holds the multiplexer in global placement only. Later stages
# place their new cells beside it freely.
if {$mux_region ne "NULL"} {
  odb::dbRegion_destroy $mux_region
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# CHECKS
incr faults [check_constraints]
incr faults [check_macros]
incr faults [check_supplies 0]
stop_on_faults "global placement" $faults

write_db $::env(FLOW_DIR)/place/${design}_global.odb
