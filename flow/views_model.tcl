set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out_dir $::env(VIEWS_DIR)

# The functional models keep their first names; the shift models carry the
# mode in theirs.
if {$mode eq "func"} {
  set name ${design}_$corner
  set origin "the $corner corner"
} else {
  set name ${design}_${mode}_$corner
  set origin "the $corner corner in $mode mode"
}

# One corner a session: with both loaded, the fast model would take the
# slow corner's figures.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_SOURCE_DB)
read_spef $out_dir/${design}_$corner.spef

# CONSTRAINTS
# The mode's constraints on the built trees. The model is written from a
# copy of them without their driving cells, so that no arc carries the
# delay of a driver that the chip replaces with its own.
set ::clock_tree_built 1
set text ""
foreach sdc_file $::env(VIEWS_SDC) {
  set sdc [open $sdc_file]
  append text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $sdc] {}]
  close $sdc
}
set model_sdc $out_dir/${name}_model.sdc
set sdc [open $model_sdc w]
puts -nonewline $sdc $text
close $sdc
read_sdc $model_sdc
file delete $model_sdc

# MODEL
set raw_lib $out_dir/${name}_raw.lib
write_timing_model -library_name $name -cell_name $design $raw_lib
set raw [open $raw_lib]
set text [read $raw]
close $raw
file delete $raw_lib
regsub {^(/\*[^\n]*\*/\n)+} $text {} text

# The writer gives the area of the cells, fill included, and of the SRAMs;
# the chip needs the die's.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [format %.3f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
if {![regsub "\n    area : \[0-9.\]+;\n" $text "\n    area : $area;\n" text]} {
  error "no area in the model of $design"
}

# BOUNDED PORTS
# rst_core_n, and in functional mode the scan ports, have a bound counted
# from the port instead of a budget, which the chip applies with
# -ignore_clock_latency. The writer's checks and arcs of these ports count
# from the clock pin and hold the block's insertion delay, so each of their
# tables is written again from this session's timing. A setup check becomes
# the delay from the pin to the worst endpoint of its clock plus that
# endpoint's setup or recovery, and an output arc starts at the clock pin of
# the launching register. Neither depends on the clock transition at the
# block pin, so every row of a table is the same.
if {$::env(VIEWS_MODEL_BOUNDS)} {
  set bounded_inputs rst_core_n
  set bounded_outputs {}
  if {$mode eq "func"} {
    lappend bounded_inputs {*}[lmap port [get_ports scan_in*] {get_full_name $port}]
    set bounded_outputs [lmap port [get_ports scan_out*] {get_full_name $port}]
  }

  # Axes of the two-dimensional templates
  set axes {}
  set pattern {lu_table_template\((\w+)\) \{\n\s*variable_1 : \w+;\n\s*variable_2 : \w+;\n\s*index_1\("([^"]*)"\);\n\s*index_2\("([^"]*)"\);}
  foreach {match template index_1 index_2} [regexp -all -inline $pattern $text] {
    dict set axes $template [list [split $index_1 ,] [split $index_2 ,]]
  }

  # Each table of the ports' timing groups of one type, with every row
  # replaced by the one that the command gives for the pin, the group's
  # clock, the table and the first row
  proc rewrite_tables {text ports type command} {
    set lines {}
    set block ""
    set pin ""
    set rewritten {}
    foreach line [split $text \n] {
      if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin] || [string match "      timing() \{" $line]} {
        set clock ""
        set timing_type ""
        set table ""
        set early 0
      }
      regexp {^        related_pin : "(.*)";$} $line -> clock
      regexp {^        timing_type : (\w+);$} $line -> timing_type
      if {[string match "*sdf_cond :*" $line]} {
        set early 1
      }
      regexp {^        (\w+)\((\w+)\) \{$} $line -> table template
      if {$pin in $ports && $timing_type eq $type && $table in {rise_constraint fall_constraint cell_rise cell_fall}
          && ($block ne "" || [string match " values(*" $line])} {
        append block $line
        if {![string match "*);" $line]} {
          continue
        }
        set rows [regexp -all -inline {"[^"]*"} $block]
        set first [split [string trim [lindex $rows 0] \"] ,]
        set row [{*}$command $pin $clock $table $template $early $first]
        set values [lmap value $row {regsub {\.?0+$} [format %.5f $value] {}}]
        lappend lines " values([join [lrepeat [llength $rows] \"[join $values ,]\"] ",\\\n "]);"
        lappend rewritten $pin
        set block ""
        continue
      }
      lappend lines $line
    }
    foreach port $ports {
      if {$port ni $rewritten} {
        error "no $type table of the bounded port $port in the model"
      }
    }
    return [join $lines \n]
  }

  # Worst delay from the pin to an endpoint of the clock plus that endpoint's
  # setup or recovery, in ns, at each pin transition of the table's columns
  proc bounded_setup {pin clock table template early first} {
    set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
    set row {}
    foreach slew [lindex [dict get $::axes $template] 1] {
      set_input_transition $slew [get_ports $pin]
      set worst ""
      foreach end [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay max \
          -group_path_count 1] {
        if {![$end is_path_delay]} {
          error "$pin has a path to $clock without a bound"
        }
        set start [lindex [$end points] 0]
        set value [expr {([$end data_arrival_time] - [$start arrival] + [$end margin]) * 1e9}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst eq ""} {
        error "no path from $pin to $clock"
      }
      lappend row $worst
    }
    set_input_transition 0 [get_ports $pin]
    return $row
  }

  # The first row, whose clock transition is this session's 0 ns, less the
  # clock arrival at the register that launches the port's worst path
  proc bounded_arc {pin clock table template early first} {
    if {[lindex [dict get $::axes $template] 0 0] != 0} {
      error "the arcs of $pin do not start at a clock transition of 0 ns"
    }
    set end [lindex [find_timing_paths -to [get_ports $pin] -path_delay max] 0]
    if {$end eq "" || ![$end is_path_delay]} {
      error "$pin has no bounded path"
    }
    # A chain output has one launching register, the last of its chain.
    set register [get_cells -of_objects [[lindex [$end points] 0] pin]]
    set clock_pin [get_pins -of_objects $register -filter is_register_clock==1]
    set latency [get_property $clock_pin [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]]
    return [lmap value $first {expr {$value - $latency}}]
  }

  set text [rewrite_tables $text $bounded_inputs setup_rising bounded_setup]

  # The writer's delay arcs leave the derates out, and so must the latency.
  unset_timing_derate
  set text [rewrite_tables $text $bounded_outputs rising_edge bounded_arc]
}

set lib [open $out_dir/$name.lib w]
puts $lib "/* Generated by make views from the routed block at $origin; make views-update copies it to views/. */"
puts -nonewline $lib $text
close $lib
