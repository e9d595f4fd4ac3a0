# REGISTERS AND NETS OF RELEASE 1.4
set command_write {u_core_registers.command_write$_DFF_P_}
set command_bit4 {u_core_registers.command_data[4]$_DFF_P_}
set select_errors {u_core_registers.select_errors$_DFF_P_}
set answer_error {u_core_registers.xfer_error$_SDFF_PP0_}
set read4 {u_core_registers.xfer_rdata[4]$_DFF_P_}
set read8 {u_core_registers.xfer_rdata[8]$_DFF_P_}
set read9 {u_core_registers.xfer_rdata[9]$_DFF_P_}

# The old next state of bit 4 is a NAND2 of two terms. Bit 8 takes the ID
# term on input C1 of an A221OI, and the same net reaches bit 9 for the new
# version. The compare of the state with TABLE_WAIT and the inverse of
# select_dropped exist as nets, each with a load to spare.
set read4_gate _26109_
set read8_gate _26125_
set not_table_wait _00867_
set not_dropped _02635_
foreach {cell master} [list $read4_gate sg13g2_nand2_1 $read8_gate sg13g2_a221oi_1] {
  if {[[[find_cell $cell] getMaster] getName] ne $master} {
    error "metal fix: $cell is not $master"
  }
}
if {[pin_net $read4 D] ne [pin_net $read4_gate Y] || [pin_net $read8_gate C1] ne [find_net _02688_]} {
  error "metal fix: the read cones of bits 4 and 8 are not the ones mapped"
}
set id_term [pin_net $read8_gate C1]
set low [find_net spare_regport0_low]

# ERROR RESPONSE FLAG
# next = (flag & ~(write & select_errors & data[4])) | the answer's error bit
set flag spare_regport0_flop_0
set flag_net [output_to $flag Q trial_error_response]
set keep_n [output_to spare_regport0_nand3_0 Y trial_response_clear_n]
move_pin spare_regport0_nand3_0 A [pin_net $command_write Q]
move_pin spare_regport0_nand3_0 B [pin_net $select_errors Q]
move_pin spare_regport0_nand3_0 C [pin_net $command_bit4 Q]
set hold_n [output_to spare_regport0_aoi21_0 Y trial_response_next_n]
move_pin spare_regport0_aoi21_0 A1 $flag_net
move_pin spare_regport0_aoi21_0 A2 $keep_n
move_pin spare_regport0_aoi21_0 B1 [pin_net $answer_error D]
set next [output_to spare_regport0_inv_0 Y trial_response_next]
move_pin spare_regport0_inv_0 A $hold_n

# The flag loads with the answer register, is cleared by the engine reset
# and joins the chain between bits 4 and 9 of the answer register.
move_pin $flag D $next
move_pin $flag CLK [pin_net $answer_error CLK]
move_pin $flag RESET_B [least_loaded {u_core_registers.*$_DFF_PP0_} RESET_B]
move_pin $flag SCE [pin_net $read9 SCE]
move_pin $flag SCD [pin_net $read9 SCD]
move_pin $read9 SCD $flag_net

# READ PATH, ERRORS BIT 4
# bit4 = old | (~table_wait & ~select_dropped & select_errors & flag)
set ready_n [output_to spare_regport0_nand2_0 Y trial_errors_selected_n]
move_pin spare_regport0_nand2_0 A [find_net $not_table_wait]
move_pin spare_regport0_nand2_0 B [find_net $not_dropped]
set ready [output_to spare_regport0_inv_2 Y trial_errors_selected]
move_pin spare_regport0_inv_2 A $ready_n
set term_n [output_to spare_regport0_nand3_1 Y trial_errors_bit4_n]
move_pin spare_regport0_nand3_1 A $ready
move_pin spare_regport0_nand3_1 B [pin_net $select_errors Q]
move_pin spare_regport0_nand3_1 C $flag_net
set read4_next [output_to spare_regport0_nand3_2 Y trial_read4_next]
move_pin spare_regport0_nand3_2 A [pin_net $read4_gate A]
move_pin spare_regport0_nand3_2 B [pin_net $read4_gate B]
move_pin spare_regport0_nand3_2 C $term_n
move_pin $read4 D $read4_next

# ID VERSION 2
# Bit 8 loses the ID term, which is tied to its inactive level, and bit 9
# gains it.
move_pin $read8_gate C1 $low
set read9_n [output_to spare_regport0_nor2_1 Y trial_read9_next_n]
move_pin spare_regport0_nor2_1 A [pin_net $read9 D]
move_pin spare_regport0_nor2_1 B $id_term
set read9_next [output_to spare_regport0_inv_1 Y trial_read9_next]
move_pin spare_regport0_inv_1 A $read9_n
move_pin $read9 D $read9_next
