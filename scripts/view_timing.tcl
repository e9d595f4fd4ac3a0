set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_OUT)
set bound_ps $::env(VIEW_BOUND_PS)
file mkdir $out_dir

# PORT GROUPS
set groups {
  "sample stream in"    from {s_axis_tvalid s_axis_tdata* s_axis_tuser*}
  "sample stream out"   to   {s_axis_tready}
  "pixel stream in"     from {m_axis_tready}
  "pixel stream out"    to   {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*}
  "register port in"    from {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}
  "register port out"   to   {hrdata* hreadyout hresp}
  "register port reset" from {rst_fabric_n}
}

# Each scan chain is a group of its own, so that no port's slack hides
# behind that of another chain.
if {$mode eq "shift"} {
  foreach chain {0 1 2 3 4 5 6 7} {
    lappend groups "chain $chain in" from "scan_in\[$chain\]" "chain $chain out" to "scan_out\[$chain\]"
  }
}

# Ports with a bound counted from the port instead of a budget, once the
# models carry it: the engine reset, and in functional mode each scan port
# on its own. Their hold is false-pathed, so neither timing has a hold path.
set bounded {}
if {$::env(VIEW_BOUNDS)} {
  lappend groups "engine reset" from rst_core_n
  lappend bounded "engine reset"
  if {$mode eq "func"} {
    foreach chain {0 1 2 3 4 5 6 7} {
      lappend groups "chain $chain in" from "scan_in\[$chain\]" "chain $chain out" to "scan_out\[$chain\]"
      lappend bounded "chain $chain in" "chain $chain out"
    }
  }
}

# Worst setup and hold slack in ns of the paths from or to the ports, or
# empty where there is none. A path that ends on a cell output that drives
# nothing, such as a reset buffer that a metal fix left without loads, is
# no path of the block, and the model has none.
proc worst_slacks {side ports} {
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach end [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 20 \
        -endpoint_path_count 1] {
      set pin [$end pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        continue
      }
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

# FLAT BLOCK
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
foreach sdc_file $::env(VIEW_SDC) {
  read_sdc $sdc_file
}
foreach {name side ports} $groups {
  dict set flat $name [worst_slacks $side $ports]
}

# The port budgets count from the clock arrival at one register, which the
# model does not have. The constraints are written out as read, and each
# delay that names such a register takes its arrival instead: the late one
# for -max, the early one for -min.
write_sdc -no_timestamp $out_dir/flat.sdc
set sdc [open $out_dir/flat.sdc]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set arrivals {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  if {![dict exists $arrivals $pin]} {
    set clock_pin [get_pins $pin]
    dict set arrivals $pin [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
    puts [format "reference %s: late %.4f ns, early %.4f ns" $pin {*}[dict get $arrivals $pin]]
  }
}

# MODEL IN A WRAPPER
# The model's cell is renamed, so that the wrapper does not link the
# block's netlist of the same name.
set widths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set high [expr {[dict exists $widths $base] ? max($index, [lindex [dict get $widths $base] 1]) : $index}]
    dict set widths $base [list $direction $high]
  } else {
    dict set widths $name [list $direction ""]
  }
}
set wrapper [open $out_dir/wrapper.v w]
puts $wrapper "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
dict for {name port} $widths {
  lassign $port direction high
  puts $wrapper "  $direction [expr {$high eq {} ? {} : "\[$high:0\] "}]$name;"
}
puts $wrapper "  ${design}_model u_block ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

set model [open $::env(VIEW_MODEL)]
set model_text [read $model]
close $model
if {![string match "*cell (\"$design\")*" $model_text]} {
  error "$::env(VIEW_MODEL) has no cell $design"
}
set model [open $out_dir/model.lib w]
puts -nonewline $model [string map [list "cell (\"$design\")" "cell (\"${design}_model\")"] $model_text]
close $model
read_liberty $out_dir/model.lib
read_verilog $out_dir/wrapper.v
link_design ${design}_wrapper

# Commands that name the block's inner cells or pins concern none of the
# port paths and are left out.
set applied 0
foreach line [split $text \n] {
  if {![regexp {^[a-z]} $line] || [string match current_design* $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $line -> command kind delay options pin objects]} {
    lassign [dict get $arrivals $pin] late early
    set arrival [expr {[string match *-max* $options] ? $late : $early}]
    set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line "$command $delay $options $objects"
  }
  if {[string match *get_cells* $line] || [string match *get_pins* $line]} {
    continue
  }
  eval $line
  incr applied
}
if {$applied == 0} {
  error "no constraint of $out_dir/flat.sdc applies to the wrapper"
}
foreach {name side ports} $groups {
  dict set wrapped $name [worst_slacks $side $ports]
}

# TABLE
set failed 0
set table [open $out_dir/timing.txt w]
set heading [format "%-20s %10s %9s %8s  %10s %9s %8s" "$mode at $corner" "flat setup" "model" "diff ps" \
  "flat hold" "model" "diff ps"]
puts $heading
puts $table $heading
foreach {name side ports} $groups {
  set row [format %-20s $name]
  set faults {}
  foreach check {setup hold} flat_slack [dict get $flat $name] model_slack [dict get $wrapped $name] {
    if {$flat_slack eq "" || $model_slack eq ""} {
      append row [format " %10s %9s %8s " [expr {$flat_slack eq "" ? "none" : [format %.4f $flat_slack]}] \
        [expr {$model_slack eq "" ? "none" : [format %.4f $model_slack]}] ""]
      if {$check eq "hold" && $name in $bounded && $flat_slack eq "" && $model_slack eq ""} {
        continue
      }
      lappend faults "FAIL $name $check in $mode at $corner: a path is missing in the flat block or the model"
      continue
    }
    set difference [expr {($model_slack - $flat_slack) * 1000.0}]
    append row [format " %10.4f %9.4f %8.1f " $flat_slack $model_slack $difference]
    if {abs($difference) > $bound_ps} {
      lappend faults [format "FAIL %s %s in %s at %s: model %.4f ns, flat %.4f ns, %.1f ps apart (bound %s ps)" \
        $name $check $mode $corner $model_slack $flat_slack $difference $bound_ps]
    }
  }
  set row [string trimright $row]
  puts $row
  puts $table $row
  foreach fault $faults {
    puts $fault
    puts $table $fault
    incr failed
  }
}
close $table
if {$failed} {
  exit 1
}
puts "PASS $mode model against flat timing at $corner, within $bound_ps ps"
