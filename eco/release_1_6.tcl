source eco/sram_pins.tcl

# CALIBRATION TABLE
set enable {u_cal_table.memory_enable$_DFF_PP0_}
set write {u_cal_table.memory_write$_DFF_PP0_}
release_clear $enable u_cal_table.
release_clear $write u_cal_table.
share_gate_net $enable u_cal_table.u_pin_gate.u_cell
share_gate_net $write u_cal_table.u_write_gate.u_cell

# LINE BUFFERS
for {set buffer 0} {$buffer < 7} {incr buffer} {
  set unit "u_line_buffer.g_buffer\\\[$buffer\\\]"
  release_clear "$unit.enable_register\$_DFF_PP0_" "$unit."
  release_clear "$unit.memory_write\$_DFF_PP0_" "$unit."
  share_gate_net "$unit.enable_register\$_DFF_PP0_" "$unit.u_address_gate.u_cell"
  share_gate_net "$unit.memory_write\$_DFF_PP0_" "$unit.u_data_gate.u_cell"
}
