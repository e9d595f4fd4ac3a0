# SIMULATOR
# {sources} stands for the list of files and plusargs that the check writes.
SIM_THREADS := 2

# The kit's models run without their timing blocks, and the SRAM models need
# FUNCTIONAL for their behavioral core.
SIM_GATE_RUN = $(SIM_EXE) sim -f {sources} --top tb --threads $(SIM_THREADS) -nospecify +define+FUNCTIONAL
SIM_RTL_RUN = $(SIM_GATE_RUN)

# The workload run of the top-level testbench on a netlist. A window run also
# records the design's activity from {from} to {to}, given in ticks of the
# finest time precision of the sources (10 ps from the kit's models), and
# stops at {to}, where the simulator exits with SIM_WINDOW_EXIT.
SIM_BENCH_RUN = $(SIM_EXE) sim -f {sources} --top $(DESIGN_NAME)_tb --threads $(SIM_THREADS) -nospecify \
  +define+FUNCTIONAL
SIM_WINDOW_RUN = $(SIM_BENCH_RUN) --activity {activity} --activity-scope $(DESIGN_NAME)_tb.dut \
  --activity-from {from} -timeout {to}
SIM_WINDOW_EXIT := 1
SIM_TICK_PS := 10

# A netlist with the routed delays of one corner ({sdf}, and {delays} min,
# typ or max) and its timing checks, which only report: no flop turns
# unknown on a violation, and {report} gets one row for each. The standard
# cells check in their own specify blocks. The SRAM models are read with
# FUNCTIONAL, so that the simulator checks their pins against the limits of
# the SDF. With the models' own specify blocks it called their setup and
# hold pairs of negative limit "infeasible" and reported no hold violation
# of A_MEN or A_WEN, even 0.1 ns after A_CLK.
SIM_GATE_SDF_RUN = $(SIM_EXE) sim -f {sources} --top tb --threads $(SIM_THREADS) +define+FUNCTIONAL \
  -sdf {delays}:tb.dut={sdf} -tchk_report {report}

# The report's own names for the time of the row, the instance, its cell,
# the check, the reference and data events (ps) and the limit (ps), in that
# order
SIM_TIMING_COLUMNS := t instance cell check t_ref t_event limit
