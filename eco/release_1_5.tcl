# REGISTERS AND NETS OF RELEASE 1.4
set command_write {u_core_registers.command_write$_DFF_P_}
set command_bit4 {u_core_registers.command_data[4]$_DFF_P_}
set command_bit5 {u_core_registers.command_data[5]$_DFF_P_}
set select_errors {u_core_registers.select_errors$_DFF_P_}
set answer_error {u_core_registers.xfer_error$_SDFF_PP0_}
set read4 {u_core_registers.xfer_rdata[4]$_DFF_P_}
set read5 {u_core_registers.xfer_rdata[5]$_DFF_P_}
set read8 {u_core_registers.xfer_rdata[8]$_DFF_P_}
set read9 {u_core_registers.xfer_rdata[9]$_DFF_P_}
set table_request {u_core_registers.table_request$_DFF_PP0_}
set ready {u_sample_input.s_axis_tready$_DFF_PP0_}
set held {u_sample_input.held$_DFFE_PP0P_}

# Gates and nets of the old logic that the fix taps, each checked against
# its function: the read cones of bits 4 and 8, the ERRORS write decode,
# and the sample unit's terms of admission and waiting.
set read4_gate _26109_
set read8_gate _26125_
set not_table_wait _00867_
set not_dropped _02635_
set not_errors_write _00883_
set not_frame_open _00762_
set not_padding _01168_
set not_active net9299
set admit net5985
set beat_waiting _01178_
set line_mark_ok _01176_
foreach {cell master} [list $read4_gate sg13g2_nand2_1 $read8_gate sg13g2_a221oi_1] {
  if {[[[find_cell $cell] getMaster] getName] ne $master} {
    error "metal fix: $cell is not $master"
  }
}
if {[pin_net $read4 D] ne [pin_net $read4_gate Y] || [pin_net $read8_gate C1] ne [find_net _02688_]} {
  error "metal fix: the read cones of bits 4 and 8 are not the ones mapped"
}

proc driver_of {name} {
  set iterm [[find_net $name] getFirstOutput]
  return [list [[[$iterm getInst] getMaster] getName] [$iterm getInst]]
}

proc expect_gate {name master inputs} {
  # The net is driven by a cell of this master whose listed pins sit on
  # the listed nets.
  lassign [driver_of $name] driver_master inst
  if {$driver_master ne $master} {
    error "metal fix: $name is driven by $driver_master, not $master"
  }
  foreach {pin net} $inputs {
    if {[[[$inst findITerm $pin] getNet] getName] ne [$net getName]} {
      error "metal fix: $name does not take [$net getName] on $pin"
    }
  }
}

expect_gate $not_errors_write sg13g2_nand2_1 [list B [pin_net $select_errors Q]]
expect_gate $not_frame_open sg13g2_inv_1 [list A [pin_net {u_sample_input.frame_open$_DFFE_PP0P_} Q]]
expect_gate $not_padding sg13g2_nor2_1 [list A [pin_net {u_sample_input.pad_line$_DFFE_PP0P_} Q] \
  B [pin_net {u_sample_input.pad_frame$_DFFE_PP0P_} Q]]
expect_gate $beat_waiting sg13g2_nor2_1 [list A [pin_net {u_sample_input.sample_user[0]$_DFF_P_} Q]]
expect_gate $line_mark_ok sg13g2_nand2_1 [list B [pin_net {u_sample_input.sample_user[1]$_DFF_P_} Q]]
set id_term [pin_net $read8_gate C1]
set low [find_net spare_regport0_low]

# The sample stream's valid after its input buffer
set valid_iterms [lsearch -all -inline -not [[find_net s_axis_tvalid] getITerms] NULL]
if {[llength $valid_iterms] != 1} {
  error "metal fix: s_axis_tvalid has [llength $valid_iterms] loads"
}
set valid [[[lindex $valid_iterms 0] getInst] findITerm X]
set valid [$valid getNet]

# ERROR RESPONSE FLAG
# next = (flag & ~(write & select_errors & data[4])) | the answer's error bit
set flag spare_regport0_flop_0
set flag_net [output_to $flag Q error_response]
set keep_n [output_to spare_regport0_nand3_0 Y error_response_clear_n]
move_pin spare_regport0_nand3_0 A [pin_net $command_write Q]
move_pin spare_regport0_nand3_0 B [pin_net $select_errors Q]
move_pin spare_regport0_nand3_0 C [pin_net $command_bit4 Q]
set hold_n [output_to spare_regport0_aoi21_0 Y error_response_next_n]
move_pin spare_regport0_aoi21_0 A1 $flag_net
move_pin spare_regport0_aoi21_0 A2 $keep_n
move_pin spare_regport0_aoi21_0 B1 [pin_net $answer_error D]
set next [output_to spare_regport0_inv_0 Y error_response_next]
move_pin spare_regport0_inv_0 A $hold_n

# The flag loads with the answer register, is cleared by the engine reset
# and joins the chain after bit 4 of the answer register.
move_pin $flag D $next
move_pin $flag CLK [pin_net $answer_error CLK]
move_pin $flag RESET_B [nearest_reset $flag {u_core_registers.*$_DFF_PP0_}]
chain_insert $flag $read4

# READ PATH, ERRORS BIT 4
# bit4 = old | (~table_wait & ~select_dropped & select_errors & flag)
set ready_n [output_to spare_regport0_nand2_0 Y errors_selected_n]
move_pin spare_regport0_nand2_0 A [find_net $not_table_wait]
move_pin spare_regport0_nand2_0 B [find_net $not_dropped]
set errors_ready [output_to spare_regport0_inv_2 Y errors_selected]
move_pin spare_regport0_inv_2 A $ready_n
set term_n [output_to spare_regport0_nand3_1 Y errors_bit4_n]
move_pin spare_regport0_nand3_1 A $errors_ready
move_pin spare_regport0_nand3_1 B [pin_net $select_errors Q]
move_pin spare_regport0_nand3_1 C $flag_net
set read4_next [output_to spare_regport0_nand3_2 Y read4_next]
move_pin spare_regport0_nand3_2 A [pin_net $read4_gate A]
move_pin spare_regport0_nand3_2 B [pin_net $read4_gate B]
move_pin spare_regport0_nand3_2 C $term_n
move_pin $read4 D $read4_next

# ID VERSION 2
# Bit 8 loses the ID term, which is tied to its inactive level, and bit 9
# gains it.
move_pin $read8_gate C1 $low
set read9_n [output_to spare_regport0_nor2_1 Y read9_next_n]
move_pin spare_regport0_nor2_1 A [pin_net $read9 D]
move_pin spare_regport0_nor2_1 B $id_term
set read9_next [output_to spare_regport0_inv_1 Y read9_next]
move_pin spare_regport0_inv_1 A $read9_n
move_pin $read9 D $read9_next

# OUTPUT STALL CONDITION
# stall = valid & ~ready & ~admit & (empty & frame_open & ~padding & ~active
#         | beat_waiting & line_mark_ok), built in group sample1 beside the
# sample unit's ready logic.
set empty_open [output_to spare_sample1_nor2_0 Y stall_empty_open]
move_pin spare_sample1_nor2_0 A [pin_net $held Q]
move_pin spare_sample1_nor2_0 B [find_net $not_frame_open]
set idle_n [output_to spare_sample1_nand3_0 Y stall_idle_n]
move_pin spare_sample1_nand3_0 A $empty_open
move_pin spare_sample1_nand3_0 B [find_net $not_padding]
move_pin spare_sample1_nand3_0 C [find_net $not_active]
set waiting_n [output_to spare_sample1_nand2_0 Y stall_waiting_n]
move_pin spare_sample1_nand2_0 A [find_net $beat_waiting]
move_pin spare_sample1_nand2_0 B [find_net $line_mark_ok]
set waiting [output_to spare_sample1_nand2_1 Y stall_position_waiting]
move_pin spare_sample1_nand2_1 A $idle_n
move_pin spare_sample1_nand2_1 B $waiting_n
set refused [output_to spare_sample1_nor2_1 Y stall_not_admitted]
move_pin spare_sample1_nor2_1 A [find_net $admit]
move_pin spare_sample1_nor2_1 B [pin_net $ready Q]
set stall_n [output_to spare_sample1_nand3_1 Y output_stall_n]
move_pin spare_sample1_nand3_1 A $waiting
move_pin spare_sample1_nand3_1 B $refused
move_pin spare_sample1_nand3_1 C $valid

# OUTPUT STALL FLAG
# next = stall | (flag & ~(errors_write & data[5])), on the free clk_core
# leaf of the register port's state, nearest to the group.
set stall spare_sample1_flop_0
set stall_net [output_to $stall Q output_stall]
set data5_n [output_to spare_sample1_inv_0 Y stall_clear_data_n]
move_pin spare_sample1_inv_0 A [pin_net $command_bit5 Q]
set stall_hold_n [output_to spare_sample1_oai21_0 Y stall_hold_n]
move_pin spare_sample1_oai21_0 A1 [find_net $not_errors_write]
move_pin spare_sample1_oai21_0 A2 $data5_n
move_pin spare_sample1_oai21_0 B1 $stall_net
set stall_next [output_to spare_sample1_nand2_2 Y output_stall_next]
move_pin spare_sample1_nand2_2 A $stall_n
move_pin spare_sample1_nand2_2 B $stall_hold_n

move_pin $stall D $stall_next
move_pin $stall CLK [pin_net $table_request CLK]
move_pin $stall RESET_B [nearest_reset $stall {u_core_registers.*$_DFF_PP0_}]
chain_insert $stall $table_request

# READ PATH, ERRORS BIT 5
# bit5 = old | (~table_wait & ~select_dropped & select_errors & flag), as
# the NAND of the old state's inverse and the new term's. The O21AI has A2
# on the group's low tie, so it acts as a NAND2. Both legs between the
# groups run over 200 um, so each is driven through a buffer of its group.
set errors_relay [output_to spare_regport0_buf_0 X errors_selected_relay]
move_pin spare_regport0_buf_0 A $errors_ready
set term5_n [output_to spare_sample1_nand3_2 Y errors_bit5_n]
move_pin spare_sample1_nand3_2 A $errors_relay
move_pin spare_sample1_nand3_2 B [pin_net $select_errors Q]
move_pin spare_sample1_nand3_2 C $stall_net
set old5_n [output_to spare_sample1_inv_1 Y read5_old_n]
move_pin spare_sample1_inv_1 A [pin_net $read5 D]
set read5_term [output_to spare_sample1_oai21_1 Y read5_term]
move_pin spare_sample1_oai21_1 A1 $old5_n
move_pin spare_sample1_oai21_1 B1 $term5_n
set read5_next [output_to spare_sample1_buf_1 X read5_next]
move_pin spare_sample1_buf_1 A $read5_term
move_pin $read5 D $read5_next
