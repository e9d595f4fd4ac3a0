source eco/sram_pins.tcl

# NOISY TIE NETS
# The tie-high nets of the grade whose coupled glitch passes the margin of
# RESET_B (run record R17) take no new load: a glitch there would clear an
# enable or write register in mid-cycle.
set ::noisy_ties {
  net1407 net365 net523 net526 net603 net609 net743 net751 net752 net7883
  net7934 net7936 net7939 net7940 net7941 net7942 net7967
}

# PIN REGISTERS
# The table loads its data with the address, through the pin gate, so its
# write register has no gate of its own to share.
release_sram_pins ""
