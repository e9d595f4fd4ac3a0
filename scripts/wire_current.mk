# SIGNAL AND CLOCK WIRE CURRENT
PYTHON ?= python3
STA ?= sta
WIRE_DIR = $(OWN_DIR)/wire_current
# The charge takes the larger (slow) extraction at the fast corner's supply,
# because wire capacitance does not follow the supply corner.
WIRE_SUPPLY := 1.32
WIRE_SPEF = $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef
WIRE_INPUTS = $(OWN_DEF) $(OWN_NETLIST) $(OWN_BENCH) $(VIEW_NETLIST) $(WIRE_SPEF) \
  $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef $(FUNC_SDC) $(FAST_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
  $(SIM_MODELS)
ANALYSIS_CHECKS += wire-current wire-current-fails

.PHONY: wire-current wire-current-fails

wire_current_inputs = for input in $(WIRE_INPUTS); do \
  test -r $$input || { echo "FAIL wire current: missing $$input"; exit 1; }; done

# The timer runs on one thread beside the simulator's two.
WIRE_TIMER = DESIGN_NAME=$(DESIGN_NAME) WIRE_LIBS="$(FAST_LIB_FILES)" WIRE_NETLIST=$(VIEW_NETLIST) \
  WIRE_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef WIRE_SDC="$(FUNC_SDC)" \
  $(STA) -no_splash -threads 1 -exit scripts/wire_current.tcl

WIRE_CURRENT = $(PYTHON) scripts/wire_current.py --def $(OWN_DEF) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
  --timer '$(WIRE_TIMER)' --netlist $(OWN_NETLIST) --models $(SIM_MODELS) --bench $(OWN_BENCH) \
  $(if $(SIM_PERIOD_NS),--plusargs +period_ns=$(SIM_PERIOD_NS)) \
  --run '$(SIM_BENCH_RUN)' --window-run '$(SIM_WINDOW_RUN)' --window-exit $(SIM_WINDOW_EXIT) \
  --tick-ps $(SIM_TICK_PS) --supply $(WIRE_SUPPLY)

wire-current: scripts/wire_current.py scripts/wire_current.tcl
	@$(wire_current_inputs)
	$(WIRE_CURRENT) --spef $(WIRE_SPEF) --out $(WIRE_DIR)

# The root net of the clk_core tree is given 2 pF of wire in a copy of the
# SPEF, about ten times the largest clock net of the layouts, on its
# minimum-width wires and single vias. Its driver's Via1 and its wires must
# then fail.
WIRE_FAULT_NET := clknet_0_clk_core
WIRE_FAULT_PF := 2
WIRE_FAULT_DIR = $(WIRE_DIR)/overloaded
wire-current-fails: scripts/wire_current.py scripts/wire_current.tcl
	@$(wire_current_inputs)
	@mkdir -p $(WIRE_FAULT_DIR)
	awk -v net=$(WIRE_FAULT_NET) -v target=$(WIRE_FAULT_PF) ' \
	  $$1 == "*C_UNIT" { unit = $$2 * (toupper($$3) == "FF" ? 0.001 : 1) } \
	  $$1 ~ /^\*[0-9]+$$/ && $$2 == net { index_name = $$1 } \
	  $$1 == "*D_NET" { inside = $$2 == index_name || $$2 == net; section = "" } \
	  inside && $$1 == "*D_NET" { factor = target / ($$3 * unit); $$3 = target / unit; scaled++ } \
	  inside && $$1 ~ /^\*(CONN|CAP|RES|END)$$/ { section = $$1 } \
	  inside && section == "*CAP" && NF == 3 { $$3 *= factor } \
	  inside && section == "*CAP" && NF == 4 { $$4 *= factor } \
	  { print } END { exit scaled != 1 }' $(WIRE_SPEF) > $(WIRE_FAULT_DIR)/overloaded.spef
	! $(WIRE_CURRENT) --spef $(WIRE_FAULT_DIR)/overloaded.spef --out $(WIRE_FAULT_DIR) > $(WIRE_FAULT_DIR)/check.log
	@grep "^FAIL wire current of $(WIRE_FAULT_NET) on Via1: " $(WIRE_FAULT_DIR)/check.log
	@grep "^FAIL wire current of $(WIRE_FAULT_NET) on Metal[2-5]: " $(WIRE_FAULT_DIR)/check.log
