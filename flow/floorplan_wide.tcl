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
set line_buffers [find_srams RM_IHPSG13_1P_512x64_c2_bm_bist *line_buffer*]
set cal_srams [find_srams RM_IHPSG13_1P_256x32_c2_bm_bist *cal_table*]
if {[llength $line_buffers] != 7 || [llength $cal_srams] != 1} {
  puts stderr "ERROR: expected 7 line buffers and 1 calibration SRAM, found [llength $line_buffers] and [llength $cal_srams]"
  exit 1
}
set cal_sram [lindex $cal_srams 0]

# OUTLINE
# Cell area is counted as it will be after every reset flop becomes its scan
# twin. The spare cells that a later metal fix needs are counted as cells.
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
set spare_area $::env(SPARE_AREA)

set site_width 0.48
set row_height 3.78
set used_area [expr {$cell_area + $spare_area + $macro_area}]
set core_target [expr {$used_area * 100.0 / $::env(CORE_UTILIZATION)}]
if {$::env(CORE_AREA) ne ""} {
  lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
  set die_box $::env(DIE_AREA)
} else {
  set ratio $::env(CORE_WIDTH_RATIO)
  set core_width [expr {$site_width * round(sqrt($core_target * $ratio) / $site_width)}]
  set core_height [expr {$row_height * round($core_width / $ratio / $row_height)}]
  # margins on whole sites and rows, so that rows and tracks start on the core's corner
  set margin_x [expr {$site_width * ceil($::env(CORE_MARGIN) / $site_width)}]
  set margin_y [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]
  set core_lx $margin_x
  set core_ly $margin_y
  set core_ux [expr {$margin_x + $core_width}]
  set core_uy [expr {$margin_y + $core_height}]
  set die_box [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]]
}
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "outline: cells %.0f + spares %.0f + macros %.0f um2 at %s%% = %.0f um2" \
  $cell_area $spare_area $macro_area $::env(CORE_UTILIZATION) $core_target]
puts [format "outline: core %.2f x %.2f um (%.3f:1), die %.2f x %.2f um, utilization %.2f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] {*}[lrange $die_box 2 3] \
  [expr {100.0 * $used_area / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die_box -core_area [list $core_lx $core_ly $core_ux $core_uy] -site CoreSite

# TRACKS
# Tracks on the cells' own grid, in step with the rows and the sites.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO GRID
set sram_width [expr {[[[lindex $line_buffers 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $line_buffers 0] getMaster] getHeight] / double($dbu)}]
set cal_width [expr {[[$cal_sram getMaster] getWidth] / double($dbu)}]
set cal_height [expr {[[$cal_sram getMaster] getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}
proc put_sram {inst slot x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-4s %s %s at %.2f %.2f" $slot [$inst getName] $orient $x $y]
}

# Two columns of four slots. The columns stand at the west and east core
# edges, each moved out by less than a gcell so that its inner face lies on
# a line of the global routing grid (7.2 um from the die corner), because
# the corridors open into the centre gap there.
set gcell 7.2
set west_face [expr {$gcell * ceil(($core_lx + $sram_width) / $gcell)}]
set east_face [expr {$gcell * floor(($core_ux - $sram_width) / $gcell)}]
set west_x [expr {$west_face - $sram_width}]
set east_x $east_face

# Rows S and N lie on the core's south and north edges. Rows M1 and M2 stand
# back to back in the middle, on whole rows, so that the two corridors are
# equally high.
set spine_gap 20.0
set south_y $core_ly
set north_y [expr {$core_uy - $sram_height}]
set corridor_height [expr {($core_height - 4 * $sram_height - $spine_gap) / 2.0}]
set middle_y [snap [expr {$south_y + $sram_height + $corridor_height}] $row_height]
set upper_y [expr {$middle_y + $sram_height + $spine_gap}]

# Every pin edge faces a corridor: S and M2 are mirrored with their pins up,
# M1 and N upright with their pins down.
set slots [list \
  SW  $west_x $south_y  MX \
  SE  $east_x $south_y  MX \
  M1W $west_x $middle_y R0 \
  M1E $east_x $middle_y R0 \
  M2E $east_x $upper_y  MX \
  NW  $west_x $north_y  R0 \
  NE  $east_x $north_y  R0 \
]
foreach {slot x y orient} $slots inst $line_buffers {
  put_sram $inst $slot $x $y $orient
}

# The calibration SRAM takes the east end of slot M2W, its pins level with
# those of M2E, which leaves the west edge free for the sample stream from
# the top of M1W to the bottom of NW.
set cal_x [expr {$west_face - $cal_width}]
set cal_y [expr {$upper_y + $sram_height - $cal_height}]
put_sram $cal_sram M2W $cal_x $cal_y MX

set corridor_a [list [expr {$south_y + $sram_height}] $middle_y]
set corridor_b [list [expr {$upper_y + $sram_height}] $north_y]
puts [format "corridors: A %.2f to %.2f um, B %.2f to %.2f um, centre gap %.2f to %.2f um" \
  {*}$corridor_a {*}$corridor_b $west_face $east_face]

# HALOS
# Rows stop a halo short of each SRAM, so both placers keep clear of it.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Sample stream and core clock on the west between M1W and NW, pixel stream
# on the east at corridor A, where the output FIFO stands beside it, and the
# register port and the test ports on the north and south over the centre gap.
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
set_io_pin_constraint -pin_names $west_pins \
  -region left:[expr {$middle_y + $sram_height + $halo}]-[expr {$north_y - $halo}]
set_io_pin_constraint -pin_names $east_pins \
  -region right:[expr {[lindex $corridor_a 0] + $halo}]-[expr {[lindex $corridor_a 1] - $halo}]
set gap_range [expr {$west_face + $halo}]-[expr {$east_face - $halo}]
set_io_pin_constraint -pin_names $north_pins -region top:$gap_range
set_io_pin_constraint -pin_names $south_pins -region bottom:$gap_range
set_io_pin_constraint -pin_names [port_names s_axis_tdata*] -group -order
set_io_pin_constraint -pin_names [port_names m_axis_tdata*] -group -order
# The west edge holds 262 pins in about 535 um, so pins stand four Metal3
# tracks (1.68 um) apart, closer than the 2 um of the released floorplan.
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.68

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
