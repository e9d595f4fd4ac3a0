# SIMULATOR
# {sources} stands for the list of files and plusargs that the check writes.
SIM_THREADS := 2

# The kit's models run without their timing blocks, and the SRAM models need
# FUNCTIONAL for their behavioral core.
SIM_GATE_RUN = $(SIM_EXE) sim -f {sources} --top tb --threads $(SIM_THREADS) -nospecify +define+FUNCTIONAL
SIM_RTL_RUN = $(SIM_GATE_RUN)
