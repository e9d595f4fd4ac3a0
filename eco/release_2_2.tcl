source eco/sram_pins.tcl

# NOISY TIE NETS
# Release 2.1 has no tie-high net over its noise margin (run record R18).
set ::noisy_ties {}

# PIN REGISTERS
release_sram_pins u_cal_table.u_write_gate.u_cell
