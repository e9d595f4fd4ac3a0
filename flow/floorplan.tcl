set design $::env(DESIGN_NAME)
set out_dir $::env(FLOW_DIR)/floorplan

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
# Scan enable and test mode stay free, so that shift paths are timed too.
set ::test_controls_free 1
foreach sdc_file $::env(FUNC_SDC) {
  read_sdc $sdc_file
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAMS BY QUERY
proc find_srams {master_name path_pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}
set line_buffers [find_srams RM_IHPSG13_1P_256x64_c2_bm_bist *line_buffer*]
set cal_srams [find_srams RM_IHPSG13_1P_256x32_c2_bm_bist *cal_table*]
if {[llength $line_buffers] != 7 || [llength $cal_srams] != 1} {
  puts stderr "ERROR: expected 7 line buffers and 1 calibration SRAM, found [llength $line_buffers] and [llength $cal_srams]"
  exit 1
}
set cal_sram [lindex $cal_srams 0]

# OUTLINE
# Cell area is counted as it will be after every reset flop becomes its scan twin.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_dfrbpq_* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.48
set row_height 3.78
if {$::env(CORE_AREA) ne ""} {
  set core_box $::env(CORE_AREA)
  set die_box $::env(DIE_AREA)
} else {
  set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set ratio $::env(CORE_WIDTH_RATIO)
  set core_width [expr {$site_width * round(sqrt($core_target * $ratio) / $site_width)}]
  set core_height [expr {$row_height * round($core_width / $ratio / $row_height)}]
  # margins on whole sites and rows, so that rows and tracks start on the core's corner
  set margin_x [expr {$site_width * ceil($::env(CORE_MARGIN) / $site_width)}]
  set margin_y [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]
  set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set die_box [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
}
lassign $core_box core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die_box -core_area $core_box -site CoreSite

# TRACKS
# Tracks on the cells' own grid, in step with the rows and the sites.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO PLACEMENT
set sram_width [expr {[[[lindex $line_buffers 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $line_buffers 0] getMaster] getHeight] / double($dbu)}]
set cal_width [expr {[[$cal_sram getMaster] getWidth] / double($dbu)}]
set cal_height [expr {[[$cal_sram getMaster] getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}
proc put_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# East column of three facing pairs. The lower SRAM of a pair is mirrored so
# that both pin rows face the shared channel, which holds their registers.
# Each channel carries about 300 nets out of its west mouth (two SRAMs' read
# data, write data, addresses and controls), and the middle one also the
# pixel stream's, so the channels are sized to the horizontal tracks that
# global routing leaves after its reserves.
set east_inset 80.0
set halo $::env(MACRO_HALO)
set channels_height {150.0 170.0 150.0}
set back_gap 20.0

# The column's west face, where the channels open, lies on a line of the
# global routing grid (7.2 um from the die corner), so that no gcell at a
# mouth is cut by the SRAM edge.
set gcell 7.2
set column_x [expr {$gcell * floor(($core_ux - $east_inset - $sram_width) / $gcell)}]
set column_height [expr {6 * $sram_height + [tcl::mathop::+ {*}$channels_height] + 2 * $back_gap}]
set column_y [snap [expr {$core_ly + ($core_height - $column_height) / 2.0}] $row_height]
set channels {}
set lower_y $column_y
for {set pair 0} {$pair < 3} {incr pair} {
  set upper_y [snap_up [expr {$lower_y + $sram_height + [lindex $channels_height $pair]}] $row_height]
  set upper [lindex $line_buffers [expr {2 * (2 - $pair)}]]
  set lower [lindex $line_buffers [expr {2 * (2 - $pair) + 1}]]
  put_sram $upper $column_x $upper_y R0
  put_sram $lower $column_x $lower_y MX
  lappend channels [list $column_x [expr {$lower_y + $sram_height + $halo}] \
    [expr {$column_x + $sram_width}] [expr {$upper_y - $halo}]]
  set lower_y [snap_up [expr {$upper_y + $sram_height + $back_gap}] $row_height]
}

# Seventh line buffer on the south edge under the banks, pins to the north.
set south_sram [lindex $line_buffers 6]
set south_x [snap [expr {$column_x - 4 * $halo - $sram_width}] $site_width]
put_sram $south_sram $south_x $core_ly MX

# Calibration SRAM in the north-west corner, pins to the south.
set cal_y [expr {$core_uy - $cal_height}]
put_sram $cal_sram $core_lx $cal_y R0

# HALOS AND CHANNELS
# Rows stop a halo short of each SRAM, so both placers keep clear of it.
cut_rows -halo_width_x $halo -halo_width_y $halo

# A channel is open only to the registers of its own two SRAMs. The soft
# blockage keeps other logic out of it in global placement, and the
# registers are put at their pins before that.
foreach box $channels {
  create_blockage -region $box -soft
}

# MIDDLE MOUTH
# The multiplexer that joins the seven read buses settles in front of the
# middle mouth, where the buses from the north and the south overlap. With
# PLACE_MOUTH_DENSITY set, cells there are held to that density (percent)
# from PLACE_MOUTH_DEPTH west of the column, and from 120 um below the
# channel to its top, so that the multiplexer spreads over more gcells.
if {$::env(PLACE_MOUTH_DENSITY) > 0} {
  lassign [lindex $channels 1] mouth_x mouth_ly mouth_ux mouth_uy
  create_blockage -region [list [expr {$mouth_x - $::env(PLACE_MOUTH_DEPTH)}] [expr {$mouth_ly - 120.0}] \
    [expr {$mouth_x - $halo}] $mouth_uy] -max_density $::env(PLACE_MOUTH_DENSITY)
}

# PINS
# Sample stream and core clock on the west, pixel stream on the east at the
# middle of the column, so that the output FIFO stands in the strip beside it,
# register port on the north beside the calibration SRAM, test ports on the south.
set west_top [expr {$cal_y - 2 * $halo}]
set north_lx [expr {$core_lx + $cal_width + 2 * $halo}]
set south_lx [expr {$south_x + $sram_width + 2 * $halo}]
proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set west_pins [port_names clk_core rst_core_n s_axis_*]
set east_pins [port_names m_axis_*]
set north_pins [port_names h* clk_fabric rst_fabric_n]
set south_pins [port_names scan_en test_mode scan_in* scan_out*]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$core_ly + 20}]-$west_top
set_io_pin_constraint -pin_names $east_pins \
  -region right:[expr {$column_y + $column_height / 3}]-[expr {$column_y + 2 * $column_height / 3}]
set_io_pin_constraint -pin_names $north_pins -region top:$north_lx-[expr {$column_x - $halo}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_lx-[expr {$core_ux - $halo}]
set_io_pin_constraint -pin_names [port_names s_axis_tdata*] -group -order
set_io_pin_constraint -pin_names [port_names m_axis_tdata*] -group -order
# A later layout of the same block keeps the pins of a released one: with
# PINS_LEF set, every signal pin takes the layer, shape and place that it has
# in that hand-off LEF, and the constraints above only check it.
proc lef_pins {path} {
  set pins {}
  set file [open $path]
  set name ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set name [lindex $words 1]
        set signal 0
        set layer ""
      }
      USE {
        set signal [expr {[lindex $words 1] eq "SIGNAL"}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$name ne "" && $signal && $layer ne ""} {
          lappend pins [list $name $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[lindex $words 1] eq $name} {
          set name ""
        }
      }
    }
  }
  close $file
  return $pins
}

if {$::env(PINS_LEF) ne ""} {
  set placed_pins 0
  foreach pin [lef_pins $::env(PINS_LEF)] {
    lassign $pin name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -placed_status
    incr placed_pins
  }
  puts "pins: $placed_pins placed as in $::env(PINS_LEF)"
} else {
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
