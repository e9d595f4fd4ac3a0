set design $::env(DESIGN_NAME)
set out_dir $::env(FLOW_DIR)/cts
source flow/checks.tcl
source flow/figures.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DIR)/place/$design.odb
# Scan enable and test mode stay free, so that shift paths are timed too.
set ::test_controls_free 1
set faults [read_constraints $::env(FUNC_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TOOL_SETTINGS) ne ""} {
  source $::env(TOOL_SETTINGS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbpq_* sg13g2_dfrbp_*}
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Every port meets a buffer of its own; the clock ports get theirs with the
# trees below.
set placed [instance_set]
buffer_ports -inputs -outputs

# With PORT_BUFFERS_AT_PINS set, the buffer of every input starts at its pin,
# so that the Liberty models see the buffer's input alone and not a wire
# behind it, which they can hold only as pin capacitance. The scan inputs
# get no buffer above and are given one here, which the repairs must keep.
if {$::env(PORT_BUFFERS_AT_PINS)} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffers [lmap iterm [$net getITerms] {
      expr {[dict exists $placed [$iterm getInst]] ? [continue] : [$iterm getInst]}
    }]
    if {[llength $buffers] == 0} {
      set stem [string trimright [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -buffer_name ${stem}_pin_buffer -net_name ${stem}_pin]
      set buffers [list [$block findInst [get_full_name $buffer]]]
      set_dont_touch $buffer
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach inst $buffers {
      $inst setLocation $pin_x $pin_y
    }
  }
}
place_new_cells $placed
set placed [instance_set]

set root [[$block findBTerm clk_core] getNet]
# CTS_TREE_OPTIONS carries the router's own options for the trunk and the
# branches; they leave no skew on purpose there, so that repairs keep the
# tree.
set tree_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none \
  {*}$::env(CTS_TREE_OPTIONS)]
set subtree_options {}
if {$::env(CTS_BUFFERS) ne ""} {
  lappend subtree_options -buf_list $::env(CTS_BUFFERS)
}
if {$::env(CTS_LEAF_BUFFER) ne ""} {
  lappend subtree_options -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)
}
if {$::env(CTS_CLUSTER_DIAMETER) > 0} {
  lappend subtree_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}

# TAPS OF THE TRUNK
# Every coarse gate is a tap. The few free registers on clk_core (register
# port handshake, reset release, s_axis_tready) get a tap buffer of their own,
# so that their branch is balanced like a gated one.
set taps {}
set free_pins {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *u_unit_gate* [$inst getName]]} {
    lappend taps $inst
  } else {
    lappend free_pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
set free_tap [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $free_pins] \
  -buffer_name clock_free_tap -net_name clock_free]
set free_tap [$block findInst [get_full_name $free_tap]]
set_dont_touch [get_cells [$free_tap getName]]
lappend taps $free_tap
puts "trunk taps: [llength $taps], free registers: [llength $free_pins]"

# SRAM CLOCK PINS
# The SRAM clock pins leave their gate's tree before it is built, and come
# back below the gate as a branch of their own, which is about a tree's
# depth earlier than the registers around them. The early edge covers most
# of the SRAMs' input hold (about 1.0 ns slow, 0.4 ns fast) and adds the
# same time to the read path.
set sram_branches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend sram_branches [[$iterm getInst] getName] $pin
    }
  }
  $pin disconnect
}

# SUBTREES
# The first tree is built over the whole clock, so that the branches below
# every tap are balanced against each other. Its top is then replaced.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none \
  {*}$subtree_options {*}$::env(CTS_FIRST_TREE_OPTIONS)
estimate_parasitics -placement

# TRUNK
# The cells above the taps are removed, and the trunk is built again over the
# taps alone, balanced at their pins. The tree builder would size the
# subtrees again, so they are held meanwhile.
proc cells_above {net taps} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst in $taps || ![is_clock_cell $inst]} {
      continue
    }
    lappend cells $inst
    lappend cells {*}[cells_above [output_net $inst] $taps]
  }
  return $cells
}

proc subtree_cells {net} {
  # Buffers and inverters below a tap, also below the fine gates
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_clock_cell $inst]} {
      lappend cells [$inst getName]
    }
    if {[is_clock_cell $inst] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend cells {*}[subtree_cells [output_net $inst]]
    }
  }
  return $cells
}

unset_dont_touch [get_cells [$free_tap getName]]
set above [cells_above $root $taps]
foreach inst $above {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach tap $taps {
  [tap_pin $tap] connect $root
}
puts "trunk: [llength $above] cells of the first tree removed"

set held {}
foreach tap $taps {
  lappend held {*}[subtree_cells [output_net $tap]]
}
set_dont_touch [get_cells $held]
clock_tree_synthesis -clk_nets [list [$root getName]] -no_insertion_delay \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) {*}$tree_options
estimate_parasitics -placement

# SRAM BRANCHES
set buffer_master [$db findMaster sg13g2_buf_8]
set branch_nets {}
set index 0
dict for {name pins} $sram_branches {
  set gate [$block findInst $name]
  set gate_net [output_net $gate]
  set buffer [odb::dbInst_create $block $buffer_master "clock_sram_tap_$index"]
  set net [odb::dbNet_create $block "clock_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  lappend branch_nets [$net getName]
  incr index
}
clock_tree_synthesis -clk_nets $branch_nets -distance_between_buffers $::env(CTS_SRAM_BUF_DISTANCE) {*}$tree_options
unset_dont_touch [get_cells $held]
estimate_parasitics -placement

# PADDING
# The taps now see the same edge. The shallow subtrees are padded right below
# their taps, where the pads are gated with their unit, and the SRAM branches
# stay ahead of the pads.
set pads [pad_subtrees $taps -placement]
puts "padding: $pads buffers"

# With CTS_PAD_EARLY_LEAVES above 0, leaf nets whose registers come that
# far ahead of the mean get a pad of their own, as a small tree's leaf
# buffers leave an early tail of registers at the slow corner.
if {$::env(CTS_PAD_EARLY_LEAVES) > 0} {
  puts "leaf padding: [pad_early_leaves $::env(CTS_PAD_EARLY_LEAVES) -placement] buffers"
}

# The tree builder may hang gates right on a clock port; a buffer then takes
# the port's net over.
foreach port {clk_core clk_fabric} {
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] > 1 || ![is_clock_cell [[lindex $iterms 0] getInst]]} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -buffer_name clock_port -net_name clock_port
  }
}
global_connect

# PROPAGATED CLOCKS
# Port delays count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
incr faults [read_constraints $::env(FUNC_SDC)]
estimate_parasitics -placement
place_new_cells $placed
estimate_parasitics -placement
report_clock_figures $out_dir/clock_tree_built.txt {slow fast}
puts [read [open $out_dir/clock_tree_built.txt]]

# REPAIR
# Hold into the SRAM inputs gets a larger margin than the registers: the
# hold uncertainty of their clock pins is raised by the SRAM margin.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins
set clock_cells [fix_clock_cells]
set cells_before [llength [$block getInsts]]
set hold_before [hold_cells]
repair_design -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_TOOL_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(REPAIR_TOOL_OPTIONS)
if {$::env(RECOVER_POWER) > 0} {
  repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(RECOVER_POWER_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(REPAIR_TOOL_OPTIONS)
}
puts [format "repair: %+d cells, %d hold cells added (%d in all)" \
  [expr {[llength [$block getInsts]] - $cells_before}] [expr {[hold_cells] - $hold_before}] [hold_cells]]

# LEGALIZATION
detailed_placement
optimize_mirroring
release_cells $clock_cells
global_connect
estimate_parasitics -placement

# REPORTS
report_clock_figures $out_dir/clock_tree.txt {slow fast}
puts [read [open $out_dir/clock_tree.txt]]
report_cts -out_file $out_dir/cts.rpt

# Scan enable and test mode reach their loads through buffer trees that
# repair_design builds: levels and the largest fanout of each.
proc buffer_tree {net level levels_var} {
  upvar $levels_var levels
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[is_clock_cell $inst]} {
      buffer_tree [output_net $inst] [expr {$level + 1}] levels
    }
  }
  dict lappend levels $level $loads
}
set trees [open $out_dir/test_controls.txt w]
foreach port {scan_en test_mode} {
  set levels {}
  buffer_tree [[$block findBTerm $port] getNet] 0 levels
  set fanout [tcl::mathfunc::max {*}[concat {*}[dict values $levels]]]
  puts $trees [format "%-9s %2d levels, %4d nets, largest fanout %d" $port [dict size $levels] \
    [llength [concat {*}[dict values $levels]]] $fanout]
  if {$fanout > 8} {
    puts "CHECK $port: a net of its tree drives $fanout pins"
    incr faults
  }
}
close $trees
puts [read [open $out_dir/test_controls.txt]]
set summary [open $out_dir/timing_summary.txt w]
foreach corner {slow fast} {
  puts $summary [timing_summary $corner]
}
close $summary
puts [read [open $out_dir/timing_summary.txt]]

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $out_dir/worst_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $out_dir/worst_hold_fast.txt

# CHECKS
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp -nocase {error|violation} $log]} {
  incr faults
}
incr faults [check_constraints]
incr faults [check_macros]
incr faults [check_supplies 1]
incr faults [check_port_buffers]
stop_on_faults "clock tree" $faults

write_db $out_dir/$design.odb
