# 160 MHZ GRADE
# Read ahead of the functional or the shift constraints. The asynchronous
# paths keep a bound of one clk_core period, less the same 0.14 ns as at
# 140 MHz.
set ::core_period 6.25
set ::core_bound 6.1
