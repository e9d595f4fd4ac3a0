# SETTINGS
# Words after the script name come in name and value pairs, as tools.mk gives
# them. A netlist build is flat and writes the netlist for layout, and a units
# build keeps every module apart to count its cells.
set settings [dict create {*}$argv]
set build [dict get $settings build]
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

# LIBRARIES
# The first library sets the units, so the standard cells come before the SRAMs.
read_liberty {*}[dict get $settings libs]
read_lef -tech [dict get $settings lef]
set_thread_count [dict get $settings threads]

# LAYOUT ESTIMATE
# Placement and the clock tree take time that the estimate does not see, so
# paths are built shorter than the constraints alone ask, by the share that
# tools.mk gives (5% in the standard grade).
set_layout_estimate -figures [list derate [dict get $settings derate]]

# CELLS
# Scan flops are swapped in after the floorplan, so only their plain twins may
# be used, and flops with a second output have no scan twin of the same pins.
# Delay cells are left to hold repair, and pad cells never belong in the core.
set_dont_use -quiet {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dlygate* sg13g2_sighold sg13g2_IOPad*}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that equivalence and
# sign-off pair them, also those that are constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_fabric_n}

# DESIGN
if {$build eq "units"} {
  set_keep_hierarchy -all
}
read_rtl -top $top -parameter LANES=[dict get $settings lanes] {*}[dict get $settings files]
link_design

# CONSTRAINTS
# The constraints name cells by their flat path, joined by '.'. Inside a build
# with kept modules the path is joined by '/', so that build reads a copy with
# the other separator. Several files are read as one copy, since a variable
# that one file sets does not reach the next file here.
set sdc [dict get $settings sdc]
if {$build eq "units" || [llength $sdc] > 1} {
  set sdc_text ""
  foreach name $sdc {
    set sdc_file [open $name]
    append sdc_text [read $sdc_file]
    close $sdc_file
  }
  if {$build eq "units"} {
    regsub -all {\m(u_[A-Za-z0-9_]+)\.(?=[A-Za-z_])} $sdc_text {\1/} sdc_text
  }
  set sdc $out/[file tail [lindex $sdc end]]
  set sdc_file [open $sdc w]
  puts -nonewline $sdc_file $sdc_text
  close $sdc_file
}
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# The RTL places every clock gate, and some are open in every state.
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]

# NETLIST BUILD
if {$build eq "netlist"} {
  synthesize -stages $out/stages
  report_results > $out/results.txt
  report_self_check > $out/self_check.txt
  report_checks -path_count 20 > $out/paths.txt
  report_estimate -path_count 4 > $out/estimate.txt
  report_cell_usage > $out/cells.txt
  write_register_record $out/registers.tsv
  write_netlist $out/$top.v
  exit 0
}

# UNITS BUILD
synthesize
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt

# Each module's own cells count for its unit, once for each place in the
# design. Variants of a module ($1, __hash) belong to its unit, and the
# wrappers of kit cells and macros form one unit.
set wrappers {sram_256x64 sram_512x64 sram_256x32 clock_gate sync_cell reset_sync}
set usage_file [open $out/cells_by_module.txt]
set module ""
foreach line [split [read $usage_file] \n] {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [expr {$name eq "design hierarchy" ? "" : $name}]
    if {$module ne ""} {
      dict set own $module {cells 0 area 0.0 flops 0 macros 0}
      dict set children $module {}
    }
  } elseif {$module eq ""} {
    continue
  } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(sg13g2_\S+|RM_\S+)$} $line -> count area cell]} {
    if {[string match RM_* $cell]} {
      dict set own $module macros [expr {[dict get $own $module macros] + $count}]
      continue
    }
    dict set own $module cells [expr {[dict get $own $module cells] + $count}]
    dict set own $module area [expr {[dict get $own $module area] + $area}]
    if {[string match sg13g2_dfrbpq_* $cell]} {
      dict set own $module flops [expr {[dict get $own $module flops] + $count}]
    }
  } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
    if {![string match *ports $child] && $child ne "submodules"} {
      dict lappend children $module $child $count
    }
  }
}
close $usage_file

proc count_places {module number} {
  dict incr ::places $module $number
  foreach {child count} [dict get $::children $module] {
    count_places [string trimleft $child \\] [expr {$count * $number}]
  }
}
set places [dict create]
count_places $top 1

set units [dict create]
dict for {module number} $places {
  regsub {(\$[0-9]+|__[0-9a-f]+)$} $module {} unit
  if {$unit in $wrappers} {
    set unit wrappers
  }
  foreach key {cells area flops macros} {
    set value [expr {[dict get $own $module $key] * $number}]
    if {![dict exists $units $unit $key]} {
      dict set units $unit $key 0
    }
    dict set units $unit $key [expr {[dict get $units $unit $key] + $value}]
  }
}

set table [open $out/units.txt w]
puts $table [format "%-18s %8s %8s %12s %7s" unit cells flops area_um2 macros]
set total {cells 0 flops 0 area 0.0 macros 0}
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $table [format "%-18s %8d %8d %12.1f %7d" $unit [dict get $row cells] [dict get $row flops] [dict get $row area] [dict get $row macros]]
  foreach key {cells flops area macros} {
    dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
  }
}
puts $table [format "%-18s %8d %8d %12.1f %7d" total [dict get $total cells] [dict get $total flops] [dict get $total area] [dict get $total macros]]
close $table
