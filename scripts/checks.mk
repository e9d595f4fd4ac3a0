# NETLIST AND FLOORPLAN CHECKS
# The netlist checks read the placed netlist. Once the flow routes, CHECK_NETLIST
# names the routed one.
PYTHON ?= python3
CHECK_DIR := build/checks
CHECK_NETLIST ?= build/flow/place/$(DESIGN_NAME)_place.v
CHECK_CHAINS ?= build/flow/scan/scan_chains.txt
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
NETLIST_FAULTS = $(PYTHON) scripts/netlist_faults.py --netlist $(CHECK_NETLIST)

.PHONY: checks scan-sim scan-sim-fails reset-x reset-x-rtl reset-x-netlist reset-x-fails \
  gated-share gated-share-fails start-util start-util-fails

checks: scan-sim scan-sim-fails reset-x reset-x-fails gated-share gated-share-fails \
  start-util start-util-fails

# SCAN SHIFT
SCAN_SIM_DIR := $(CHECK_DIR)/scan
SCAN_SIM = $(PYTHON) scripts/scan_sim.py --chains $(CHECK_CHAINS) --models $(SIM_MODELS) \
  --bench tests/scan/scan_tb.sv --run '$(SIM_GATE_RUN)'

scan-sim: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(SCAN_SIM) --netlist $(CHECK_NETLIST) --out $(SCAN_SIM_DIR)/netlist

# Two swapped links of chain 3 must break that chain and no other.
scan-sim-fails: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(SCAN_SIM_DIR)
	$(NETLIST_FAULTS) --out $(SCAN_SIM_DIR)/swapped.v swap-scan --chains $(CHECK_CHAINS) --chain 3
	! $(SCAN_SIM) --netlist $(SCAN_SIM_DIR)/swapped.v --out $(SCAN_SIM_DIR)/swapped > $(SCAN_SIM_DIR)/swapped.log
	@grep "FAIL chain 3: broken" $(SCAN_SIM_DIR)/swapped.log
	@test $$(grep -c ", 0 mismatches" $(SCAN_SIM_DIR)/swapped.log) -eq 7

# RESET FROM UNKNOWN
RESET_X_DIR := $(CHECK_DIR)/reset
RESET_X = $(PYTHON) scripts/reset_x.py --models $(SIM_MODELS) --bench tests/reset/reset_tb.sv

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(RTL_FILES) design.json
	$(RESET_X) --files $(RTL_FILES) --run '$(SIM_RTL_RUN)' --out $(RESET_X_DIR)/rtl

reset-x-netlist: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(RESET_X) --files $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --run '$(SIM_GATE_RUN)' \
	  --out $(RESET_X_DIR)/netlist

# The s_axis_tready flop without its reset must be the one unknown output.
reset-x-fails: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(RESET_X_DIR)
	$(NETLIST_FAULTS) --out $(RESET_X_DIR)/no_reset.v drop-reset --port s_axis_tready --models $(SIM_MODELS)
	! $(RESET_X) --files $(RESET_X_DIR)/no_reset.v --chains $(CHECK_CHAINS) --run '$(SIM_GATE_RUN)' \
	  --out $(RESET_X_DIR)/no_reset > $(RESET_X_DIR)/no_reset.log
	@grep "FAIL unknown s_axis_tready" $(RESET_X_DIR)/no_reset.log
	@test $$(grep -c "FAIL unknown" $(RESET_X_DIR)/no_reset.log) -eq 1

# GATED FLOPS
GATED_SHARE = $(PYTHON) scripts/gated_share.py --models $(SIM_MODELS) --minimum 95

gated-share: $(CHECK_NETLIST)
	$(GATED_SHARE) --netlist $(CHECK_NETLIST)

# With the line buffers' gates bypassed, the share must fall under the target.
gated-share-fails: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/gates
	$(NETLIST_FAULTS) --out $(CHECK_DIR)/gates/bypassed.v bypass-gates --unit u_line_buffer
	! $(GATED_SHARE) --netlist $(CHECK_DIR)/gates/bypassed.v > $(CHECK_DIR)/gates/bypassed.log
	@grep "FAIL gated flop share" $(CHECK_DIR)/gates/bypassed.log

# STARTING UTILIZATION
# The scan swap stage writes its DEF beside its database.
START_DEF ?= build/flow/scan/$(DESIGN_NAME)_swap.def
START_UTIL = $(PYTHON) scripts/start_util.py --lef $(SC_LEF) $(ADDITIONAL_LEFS) --target 54 --tolerance 0.5

start-util: build/flow/scan/$(DESIGN_NAME)_swap.odb
	$(START_UTIL) --def $(START_DEF)

# Rows in the top twentieth of the die are dropped, so that the core shrinks.
SHRUNK_DEF := $(CHECK_DIR)/floorplan/shrunk_core.def
start-util-fails: build/flow/scan/$(DESIGN_NAME)_swap.odb
	@mkdir -p $(dir $(SHRUNK_DEF))
	awk '/^DIEAREA/ { limit = 0.95 * $$8 } /^ROW / && $$5 > limit { next } { print }' $(START_DEF) > $(SHRUNK_DEF)
	! $(START_UTIL) --def $(SHRUNK_DEF) > $(SHRUNK_DEF).log
	@grep "FAIL starting utilization" $(SHRUNK_DEF).log
