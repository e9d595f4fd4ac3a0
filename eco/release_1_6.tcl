source eco/sram_pins.tcl

# NOISY TIE NETS
# The tie-high nets of release 1.5 whose coupled glitch passes the margin of
# RESET_B (run record R17) take no new load: a glitch there would clear an
# enable or write register in mid-cycle.
set ::noisy_ties {
  net1233 net1509 net1560 net382 net383 net384 net389 net390 net455 net545
  net552 net692 net695 net701 net727 net8811 net8820 net8821 net8823 net8824
  net8830
}

# PIN REGISTERS
release_sram_pins u_cal_table.u_write_gate.u_cell
