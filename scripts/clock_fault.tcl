foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
foreach sdc_file $::env(CLOCK_SDC) {
  read_sdc $sdc_file
}

# The first flop of the clock moves from its leaf of the tree to the net of
# the clock port. Both nets are routed again, because an extractor may refuse
# a layout whose metal leaves a pin open or touches another net.
set clock $::env(CLOCK_NAME)
set root [[[ord::get_db_block] findBTerm $clock] getNet]
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} {
    break
  }
}
set iterm [$inst findITerm [get_property $pin lib_pin_name]]
puts "[get_full_name $pin]: moved from [[$iterm getNet] getName] to [$root getName]"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
$iterm disconnect
$iterm connect $root
global_route -end_incremental
detailed_route
write_def $::env(CLOCK_FAULT_DEF)
