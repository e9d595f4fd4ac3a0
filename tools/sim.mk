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
