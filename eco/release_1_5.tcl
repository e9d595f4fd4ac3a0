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
set acknowledge {u_core_registers.xfer_ack$_DFF_PP0_}
set answer_gate u_core_registers.u_answer_gate.u_cell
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
set not_frame_end _00759_
set held_kept _23977_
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
expect_gate $held_kept sg13g2_a21oi_1 [list A2 [find_net _01189_]]
expect_gate $not_frame_end sg13g2_or2_1 [list B [find_net _00758_]]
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
# next = (flag & ~(write & select_errors & data[4])) | the answer's error bit,
# taken when the answer register loads. The flag runs on a free leaf of
# clk_core and holds through the MUX2 otherwise, so that its reset value
# also loads while the answer gate is shut.
set flag spare_regport0_flop_1
set flag_net [output_to $flag Q error_response]
set keep_n [output_to spare_regport0_nand3_0 Y error_response_clear_n]
move_pin spare_regport0_nand3_0 A [pin_net $command_write Q]
move_pin spare_regport0_nand3_0 B [pin_net $select_errors Q]
move_pin spare_regport0_nand3_0 C [pin_net $command_bit4 Q]
set hold_n [output_to spare_regport0_aoi21_0 Y error_response_set_n]
move_pin spare_regport0_aoi21_0 A1 $flag_net
move_pin spare_regport0_aoi21_0 A2 $keep_n
move_pin spare_regport0_aoi21_0 B1 [pin_net $answer_error D]
set update [output_to spare_regport0_inv_0 Y error_response_update]
move_pin spare_regport0_inv_0 A $hold_n
set next [output_to spare_regport0_mux2_0 X error_response_next]
move_pin spare_regport0_mux2_0 A0 $flag_net
move_pin spare_regport0_mux2_0 A1 $update
move_pin spare_regport0_mux2_0 S [pin_net $answer_gate GATE]

# The flag takes the free leaf of the register port's acknowledge, which
# the spare is nearest to, is cleared by the engine reset and joins the
# chain after bit 4 of the answer register.
move_pin $flag D $next
move_pin $flag CLK [pin_net $acknowledge CLK]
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
# stall = valid & ~ready & (frame_open & (empty | last pair & ~frame_end)
#                          | ~admit & beat_waiting & line_mark_ok),
# built in group sample1 beside the sample unit's ready logic. The held
# register's next state without an accept is held & ~consume, and the
# frame-end decode is low exactly at a frame's last pair.
set frame_end [output_to spare_sample1_inv_2 Y stall_frame_end]
move_pin spare_sample1_inv_2 A [find_net $not_frame_end]
set register_free [output_to spare_sample1_aoi21_0 Y stall_register_free]
move_pin spare_sample1_aoi21_0 A1 [pin_net $held Q]
move_pin spare_sample1_aoi21_0 A2 $frame_end
move_pin spare_sample1_aoi21_0 B1 [find_net $held_kept]
set refused_n [output_to spare_sample1_nand2_1 Y stall_refused_n]
move_pin spare_sample1_nand2_1 A $register_free
move_pin spare_sample1_nand2_1 B [pin_net {u_sample_input.frame_open$_DFFE_PP0P_} Q]
set waiting_n [output_to spare_sample1_nand2_0 Y stall_waiting_n]
move_pin spare_sample1_nand2_0 A [find_net $beat_waiting]
move_pin spare_sample1_nand2_0 B [find_net $line_mark_ok]
set held_off [output_to spare_sample1_oai21_1 Y stall_held_off]
move_pin spare_sample1_oai21_1 A1 [find_net $admit]
move_pin spare_sample1_oai21_1 A2 $waiting_n
move_pin spare_sample1_oai21_1 B1 $refused_n
set not_ready [output_to spare_sample1_inv_3 Y stall_not_ready]
move_pin spare_sample1_inv_3 A [pin_net $ready Q]
set stall_n [output_to spare_sample1_nand3_1 Y output_stall_n]
move_pin spare_sample1_nand3_1 A $held_off
move_pin spare_sample1_nand3_1 B $not_ready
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
# the NAND of the old state's inverse and the new term's, with two inputs of
# a NAND3 on the new term. Both legs between the
# groups run over 200 um, so each is driven through a buffer of its group.
set errors_relay [output_to spare_regport0_buf_0 X errors_selected_relay]
move_pin spare_regport0_buf_0 A $errors_ready
set term5_n [output_to spare_sample1_nand3_2 Y errors_bit5_n]
move_pin spare_sample1_nand3_2 A $errors_relay
move_pin spare_sample1_nand3_2 B [pin_net $select_errors Q]
move_pin spare_sample1_nand3_2 C $stall_net
set old5_n [output_to spare_sample1_inv_1 Y read5_old_n]
move_pin spare_sample1_inv_1 A [pin_net $read5 D]
set read5_term [output_to spare_sample1_nand3_0 Y read5_term]
move_pin spare_sample1_nand3_0 A $old5_n
move_pin spare_sample1_nand3_0 B $term5_n
move_pin spare_sample1_nand3_0 C $term5_n
set read5_next [output_to spare_sample1_buf_1 X read5_next]
move_pin spare_sample1_buf_1 A $read5_term
move_pin $read5 D $read5_next
