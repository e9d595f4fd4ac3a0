set design $::env(DESIGN_NAME)
set out_dir $::env(FLOW_DIR)/final
set source_db $::env(FLOW_DIR)/eco/$design.odb
if {[info exists ::env(FINAL_OUT_DIR)]} {
  set out_dir $::env(FINAL_OUT_DIR)
  set source_db $::env(FINAL_SOURCE_DB)
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $source_db

# METAL FILL
# None: the kit's density rules belong to the chip, whose fill covers the
# block too, and sign-off runs the deck without them.

# VIEWS
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
# Filler cells carry no logic, so the netlist leaves them out.
write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/$design.v
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
