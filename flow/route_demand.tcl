source flow/figures.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(DEMAND_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE OF EVERY NET
# The flow's reserves, on the finished layout: the demand over them is the
# figure that the layout stage judged its placement by. The router skips a
# net that has wires and reports the markers of an earlier route, so both
# are dropped from the copy in memory first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach category [$block getMarkerCategories] {
  odb::dbMarkerCategory_destroy $category
}
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_report_file $::env(DEMAND_DIR)/congestion.rpt -allow_congestion

set summary [open $::env(DEMAND_DIR)/demand.txt w]
puts $summary [congestion_summary $::env(DEMAND_DIR)/congestion.rpt]
close $summary
puts [read [open $::env(DEMAND_DIR)/demand.txt]]
