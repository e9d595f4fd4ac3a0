set design $::env(DESIGN_NAME)
set out_dir $::env(VIEWS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(VIEWS_SOURCE_DB)

# ABSTRACT
# The writer gives the signal pins with their antenna figures and the supply
# pins on the TopMetal1 straps, but covers each layer in use over the whole
# die, the pins included. The obstructions are written again below.
set raw_lef $out_dir/${design}_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set raw [open $raw_lef]
set text [read $raw]
close $raw
file delete $raw_lef
if {![regexp -indices "\n  OBS\n.*\nEND $design\n" $text obs_span]} {
  error "no obstruction section at the end of the abstract of $design"
}
set pins_text [string range $text 0 [lindex $obs_span 0]]
regsub {^(#[^\n]*\n)+} $pins_text {} pins_text

# OBSTRUCTIONS
# Every signal layer is covered, up to the highest that the router uses,
# except for each pin and its layer's spacing around it. The strips along
# the edges that hold pins are cut at the pins, and the rest of the die is
# one rectangle. TopMetal1 holds only the supply straps, which are pins, and
# is left open unless VIEWS_SUPPLY_OBSTRUCTION names it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die must start at the origin, not at [$die xMin] [$die yMin]"
}
set die_width [$die xMax]
set die_height [$die yMax]

proc um {value} {
  return [regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] {}]
}

set cuts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set lx [expr {max(0, [$box xMin] - $space)}]
      set ly [expr {max(0, [$box yMin] - $space)}]
      set ux [expr {min($die_width, [$box xMax] + $space)}]
      set uy [expr {min($die_height, [$box yMax] + $space)}]
      if {$lx == 0} {
        dict lappend cuts [$layer getName] west [list $ux $ly $uy]
      } elseif {$ux == $die_width} {
        dict lappend cuts [$layer getName] east [list [expr {$die_width - $lx}] $ly $uy]
      } elseif {$ly == 0} {
        dict lappend cuts [$layer getName] south [list $uy $lx $ux]
      } elseif {$uy == $die_height} {
        dict lappend cuts [$layer getName] north [list [expr {$die_height - $ly}] $lx $ux]
      } else {
        error "pin [$bterm getName] does not touch the edge of the die"
      }
    }
  }
}

# Spans of [low, high] that are left of a strip once the cuts are taken out
proc open_spans {low high cuts} {
  set spans {}
  foreach cut [lsort -integer -index 1 $cuts] {
    lassign $cut depth cut_low cut_high
    if {$cut_low > $low} {
      lappend spans [list $low [expr {min($cut_low, $high)}]]
    }
    set low [expr {max($low, $cut_high)}]
  }
  if {$low < $high} {
    lappend spans [list $low $high]
  }
  return $spans
}

set obs_text "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set depth [dict create west 0 east 0 south 0 north 0]
  set edge_cuts [dict create west {} east {} south {} north {}]
  if {[dict exists $cuts $name]} {
    foreach {edge cut} [dict get $cuts $name] {
      dict set depth $edge [expr {max([dict get $depth $edge], [lindex $cut 0])}]
      dict lappend edge_cuts $edge $cut
    }
  }
  set west [dict get $depth west]
  set east [expr {$die_width - [dict get $depth east]}]
  set south [dict get $depth south]
  set north [expr {$die_height - [dict get $depth north]}]
  set rects [list [list $west $south $east $north]]
  foreach span [open_spans 0 $die_height [dict get $edge_cuts west]] {
    lappend rects [list 0 [lindex $span 0] $west [lindex $span 1]]
  }
  foreach span [open_spans 0 $die_height [dict get $edge_cuts east]] {
    lappend rects [list $east [lindex $span 0] $die_width [lindex $span 1]]
  }
  foreach span [open_spans $west $east [dict get $edge_cuts south]] {
    lappend rects [list [lindex $span 0] 0 [lindex $span 1] $south]
  }
  foreach span [open_spans $west $east [dict get $edge_cuts north]] {
    lappend rects [list [lindex $span 0] $north [lindex $span 1] $die_height]
  }
  append obs_text "    LAYER $name ;\n"
  foreach rect $rects {
    lassign $rect lx ly ux uy
    if {$lx < $ux && $ly < $uy} {
      append obs_text [format "      RECT  %s %s %s %s ;\n" [um $lx] [um $ly] [um $ux] [um $uy]]
    }
  }
  if {$name eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}

# With VIEWS_SUPPLY_OBSTRUCTION naming the layer of the supply straps, that
# layer is covered too, except for each strap and its spacing, so that the
# chip routes nothing of its own between the block's straps.
if {$::env(VIEWS_SUPPLY_OBSTRUCTION) ne ""} {
  set layer [$tech findLayer $::env(VIEWS_SUPPLY_OBSTRUCTION)]
  set space [$layer getSpacing]
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [expr {max(0, [$box xMin] - $space)}] [expr {max(0, [$box yMin] - $space)}] \
            [expr {min($die_width, [$box xMax] + $space)}] [expr {min($die_height, [$box yMax] + $space)}]]
        }
      }
    }
  }
  set rects {}
  set x 0
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap lx ly ux uy
    if {$lx < $x} {
      error "supply shapes on [$layer getName] overlap in x near [um $lx] um"
    }
    lappend rects [list $x 0 $lx $die_height] [list $lx 0 $ux $ly] [list $lx $uy $ux $die_height]
    set x $ux
  }
  lappend rects [list $x 0 $die_width $die_height]
  append obs_text "    LAYER [$layer getName] ;\n"
  foreach rect $rects {
    lassign $rect lx ly ux uy
    if {$lx < $ux && $ly < $uy} {
      append obs_text [format "      RECT  %s %s %s %s ;\n" [um $lx] [um $ly] [um $ux] [um $uy]]
    }
  }
}
append obs_text "  END\n"

set lef [open $out_dir/$design.lef w]
puts $lef "# Generated by make views from the routed block; make views-update copies it to views/."
puts -nonewline $lef "$pins_text$obs_text"
puts $lef "END $design\nEND LIBRARY"
close $lef
