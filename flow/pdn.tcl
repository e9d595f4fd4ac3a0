set design $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/scan/${design}_swap.odb

# SUPPLY NETS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) share the one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 stays free for the chip.
# Rails reach TopMetal1 by stacked vias. The Metal5 straps run beside the
# rails and never cross them, so they form a grid of their own on the same
# TopMetal1 straps: in one grid the channel repair refuses them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
# Two cuts a via layer carry a rail's few microamperes, and the narrow stack
# leaves most vertical tracks of Metal2 and Metal4 under the strap free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 83.16 -offset 37.8
add_pdn_stripe -grid straps -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM GRID
# Metal5 stripes cross the SRAMs' upright Metal4 supply pins. At a 20 um
# pitch each net's stripes reach both the periphery and the array pins in
# either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_DIR)/pdn/$design.odb
write_def $::env(FLOW_DIR)/pdn/$design.def
