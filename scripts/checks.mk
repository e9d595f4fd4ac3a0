# NETLIST AND FLOORPLAN CHECKS
# The netlist checks read the placed netlist in CI; signoff-own points them at
# the routed one.
PYTHON ?= python3
CHECK_DIR := build/checks
CHECK_NETLIST ?= $(FLOW_DIR)/place/$(DESIGN_NAME)_place.v
CHECK_CHAINS ?= $(FLOW_DIR)/scan/scan_chains.txt
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
NETLIST_FAULTS = $(PYTHON) scripts/netlist_faults.py --netlist $(CHECK_NETLIST)

.PHONY: checks scan-sim scan-sim-fails reset-x reset-x-rtl reset-x-netlist reset-x-fails \
  gated-share gated-share-fails start-util start-util-fails start-util-report

# The starting utilization is held to 54% unless a release reports it only.
START_UTIL_CHECKS ?= start-util start-util-fails

checks: scan-sim scan-sim-fails reset-x reset-x-fails gated-share gated-share-fails $(START_UTIL_CHECKS)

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

# A later release points RESET_X_RTL at its own RTL.
RESET_X_RTL ?= $(RTL_FILES)
reset-x-rtl: $(RESET_X_RTL) design.json
	$(RESET_X) --files $(RESET_X_RTL) --run '$(SIM_RTL_RUN)' --out $(RESET_X_DIR)/rtl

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
START_DEF ?= $(FLOW_DIR)/scan/$(DESIGN_NAME)_swap.def
# Cell area in um2 that the outline holds for cells added after the scan
# swap, such as a spare plan (empty: none).
START_RESERVED_AREA ?=
START_UTIL = $(PYTHON) scripts/start_util.py --lef $(SC_LEF) $(ADDITIONAL_LEFS) --target 54 --tolerance 0.5 \
  $(if $(START_RESERVED_AREA),--reserved-area $(START_RESERVED_AREA))

start-util: $(FLOW_DIR)/scan/$(DESIGN_NAME)_swap.odb
	$(START_UTIL) --def $(START_DEF)

# A later release on the frozen outline reports its starting utilization
# against the same outline and does not hold it to the target: the outline
# was fixed at the RTL freeze.
start-util-report: $(FLOW_DIR)/scan/$(DESIGN_NAME)_swap.odb
	$(START_UTIL) --def $(START_DEF) --report-only

# Rows in the top twentieth of the die are dropped, so that the core shrinks.
SHRUNK_DEF := $(CHECK_DIR)/floorplan/shrunk_core.def
start-util-fails: $(FLOW_DIR)/scan/$(DESIGN_NAME)_swap.odb
	@mkdir -p $(dir $(SHRUNK_DEF))
	awk '/^DIEAREA/ { limit = 0.95 * $$8 } /^ROW / && $$5 > limit { next } { print }' $(START_DEF) > $(SHRUNK_DEF)
	! $(START_UTIL) --def $(SHRUNK_DEF) > $(SHRUNK_DEF).log
	@grep "FAIL starting utilization" $(SHRUNK_DEF).log

# ROUTED DESIGN
# These checks read the views of the final stage. Power and clock arrivals
# come from the router on the routed DEF, with parasitics that it extracts
# with the flow platform's RC rules.
OWN_DIR := build/own
OWN_DEF ?= $(FLOW_DIR)/final/$(DESIGN_NAME).def
OWN_GDS ?= $(FLOW_DIR)/final/$(DESIGN_NAME).gds
OWN_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_NAME).v
OWN_BENCH ?= tb/$(DESIGN_NAME)_tb.sv
OWN_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
OWN_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
OWN_CHECKS := idle-power idle-power-fails clock-skew clock-skew-fails topmetal2 topmetal2-fails

.PHONY: signoff-own $(OWN_CHECKS)

# The checks run one after another, each on at most four threads.
signoff-own:
	$(MAKE) -j1 --no-print-directory CHECK_NETLIST=$(OWN_NETLIST) checks $(OWN_CHECKS)

# IDLE POWER
# Typical corner, standard cells only, from the busy and the idle window of
# the workload run on the routed netlist.
POWER_DIR := $(OWN_DIR)/power
POWER_LIBS = $(call kit_view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell) \
  $(foreach m,$(FLOW_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
# A faster grade sets SIM_PERIOD_NS, which the workload run then takes.
SIM_PERIOD_NS ?=
IDLE_POWER = $(PYTHON) scripts/idle_power.py --models $(SIM_MODELS) --bench $(OWN_BENCH) \
  $(if $(SIM_PERIOD_NS),--plusargs +period_ns=$(SIM_PERIOD_NS)) \
  --run '$(SIM_BENCH_RUN)' --window-run '$(SIM_WINDOW_RUN)' --window-exit $(SIM_WINDOW_EXIT) \
  --tick-ps $(SIM_TICK_PS) --def $(OWN_DEF) --lef $(OWN_LEFS) --libs $(POWER_LIBS) --sdc "$(FUNC_SDC)" \
  --rc-rules $(OWN_RC_RULES) --timer '$(PNR) -exit -no_splash -threads 4 scripts/power.tcl' --maximum 15 \
  $(if $(IDLE_MAXIMUM_MW),--idle-maximum-mw $(IDLE_MAXIMUM_MW))

idle-power: $(OWN_NETLIST) $(OWN_DEF)
	$(IDLE_POWER) --netlist $(OWN_NETLIST) --out $(POWER_DIR)/routed

# With every unit's coarse gate bypassed, the idle ratio must break the target.
idle-power-fails: $(OWN_NETLIST) $(OWN_DEF)
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/netlist_faults.py --netlist $(OWN_NETLIST) --out $(POWER_DIR)/bypassed.v \
	  bypass-gates --unit "" --gate u_unit_gate
	! $(IDLE_POWER) --netlist $(POWER_DIR)/bypassed.v --out $(POWER_DIR)/bypassed > $(POWER_DIR)/bypassed.log
	@grep "_power_" $(POWER_DIR)/bypassed.log
	@grep "FAIL idle power ratio" $(POWER_DIR)/bypassed.log
	@test $$(grep FAIL $(POWER_DIR)/bypassed.log | grep -cv "FAIL idle power") -eq 0

# CLOCK SKEW AND INSERTION DELAY
# The bound is the tree's own skew target, 0.3 ns on both clocks, which is
# also the port-register rule of sign-off. The platform has one set of RC
# rules, which serves both corners.
CLOCK_DIR := $(OWN_DIR)/clock
CLOCK_SKEW = $(PYTHON) scripts/clock_skew.py --lef $(OWN_LEFS) --sdc "$(FUNC_SDC)" --rc-rules $(OWN_RC_RULES) \
  --corner slow $(SLOW_LIB_FILES) --corner fast $(FAST_LIB_FILES) --max-skew clk_core=0.3 clk_fabric=0.3 \
  --timer '$(PNR) -exit -no_splash -threads 2 scripts/clock_arrivals.tcl'

clock-skew: $(OWN_DEF)
	$(CLOCK_SKEW) --def $(OWN_DEF) --out $(CLOCK_DIR)/routed

# One clk_core flop is moved to the net of the clock port and routed there.
# The fast corner, which passes by a wide margin, must then fail.
REWIRED_DEF := $(CLOCK_DIR)/rewired.def
clock-skew-fails: $(OWN_DEF)
	@mkdir -p $(CLOCK_DIR)
	CLOCK_LEFS="$(OWN_LEFS)" CLOCK_LIBS="$(SLOW_LIB_FILES)" CLOCK_DEF=$(OWN_DEF) CLOCK_SDC="$(FUNC_SDC)" \
	  CLOCK_NAME=clk_core CLOCK_FAULT_DEF=$(REWIRED_DEF) \
	  $(PNR) -exit -no_splash -threads 2 -log $(CLOCK_DIR)/rewire.log scripts/clock_fault.tcl > /dev/null
	@grep "moved from" $(CLOCK_DIR)/rewire.log
	! $(CLOCK_SKEW) --def $(REWIRED_DEF) --out $(CLOCK_DIR)/rewired > $(REWIRED_DEF).log
	@grep "clock_skew_ns_clk_core" $(REWIRED_DEF).log
	@grep "FAIL clock skew of clk_core at fast" $(REWIRED_DEF).log

# TOPMETAL2
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
TOPMETAL2 = $(PYTHON) scripts/topmetal2.py --lyp $(KIT_KLAYOUT)/sg13g2.lyp \
  --rules $(KIT_KLAYOUT)/drc/rule_decks/sg13g2_tech_default.json

topmetal2: $(OWN_GDS)
	$(TOPMETAL2) --gds $(OWN_GDS)

# Two wide strips 3 um apart must break TM2.bR. The same strips 6 um apart
# show that the spacing count is not just a count of shapes.
TOPMETAL2_DIR := $(OWN_DIR)/topmetal2
topmetal2-fails: $(OWN_GDS)
	@mkdir -p $(TOPMETAL2_DIR)
	$(PYTHON) scripts/gds_faults.py --gds $(OWN_GDS) --out $(TOPMETAL2_DIR)/close.gds topmetal2-strips --space 3
	! $(TOPMETAL2) --gds $(TOPMETAL2_DIR)/close.gds > $(TOPMETAL2_DIR)/close.log
	@grep "topmetal2_" $(TOPMETAL2_DIR)/close.log
	@grep "FAIL TopMetal2 spacing" $(TOPMETAL2_DIR)/close.log
	$(PYTHON) scripts/gds_faults.py --gds $(OWN_GDS) --out $(TOPMETAL2_DIR)/apart.gds topmetal2-strips --space 6
	! $(TOPMETAL2) --gds $(TOPMETAL2_DIR)/apart.gds > $(TOPMETAL2_DIR)/apart.log
	@grep "topmetal2_spacing_violations 0" $(TOPMETAL2_DIR)/apart.log

# STRICT ANTENNA
# The kit's antenna deck takes a net as protected by any diode on it, even
# one that only a higher metal joins to the gate. This copy, made at run
# time, counts the diode's own net alone, and a marker may reach 1.1 times
# its rule's ratio (220 against 200).
KIT_ANTENNA_DECKS := $(KIT_KLAYOUT)/drc/rule_decks
ANTENNA_DIR := $(OWN_DIR)/antenna
STRICT_DECK := $(ANTENNA_DIR)/strict_antenna.drc
STRICT_ANTENNA_THREADS ?= 4
STRICT_ANTENNA_RUN = $(KLAYOUT) -b -r $(STRICT_DECK) -rd threads=$(STRICT_ANTENNA_THREADS)
STRICT_CELLS_GDS = $(call kit_view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
OWN_CHECKS += strict-antenna strict-antenna-fails
.PHONY: strict-antenna strict-antenna-fails

$(STRICT_DECK): $(KIT_ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA_DECKS)'|" $< > $@
	@test $$(grep -c '"d" => diode' $@) -eq 1

strict-antenna: $(OWN_GDS) $(STRICT_DECK)
	$(STRICT_ANTENNA_RUN) -rd input=$(abspath $(OWN_GDS)) -rd topcell=$(DESIGN_NAME) \
	  -rd report=$(abspath $(ANTENNA_DIR))/routed.lyrdb > $(ANTENNA_DIR)/routed.log 2>&1 \
	  || { tail -5 $(ANTENNA_DIR)/routed.log; exit 1; }
	$(PYTHON) scripts/antenna_markers.py --report $(ANTENNA_DIR)/routed.lyrdb

# A lone inverter with a long Metal2 wire on its input must fail.
strict-antenna-fails: $(STRICT_DECK)
	$(PYTHON) scripts/gds_faults.py --out $(ANTENNA_DIR)/probe.gds antenna-wire --cells $(STRICT_CELLS_GDS)
	$(STRICT_ANTENNA_RUN) -rd input=$(abspath $(ANTENNA_DIR))/probe.gds -rd topcell=antenna_probe \
	  -rd report=$(abspath $(ANTENNA_DIR))/probe.lyrdb > $(ANTENNA_DIR)/probe.log 2>&1 \
	  || { tail -5 $(ANTENNA_DIR)/probe.log; exit 1; }
	! $(PYTHON) scripts/antenna_markers.py --report $(ANTENNA_DIR)/probe.lyrdb > $(ANTENNA_DIR)/probe_markers.log
	@grep "FAIL Ant.b_Metal2: ratio 459" $(ANTENNA_DIR)/probe_markers.log
