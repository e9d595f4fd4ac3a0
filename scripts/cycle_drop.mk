# WORST-CYCLE DROP
# Power is typical, as in sign-off's drop.
CYCLE_DROP_DIR = $(OWN_DIR)/cycle_drop
CYCLE_DROP_SHARE := 1
CYCLE_DROP_LIMIT := 3

# Power and grid run in openroad. On release 1.5 the router's power engine
# gave the scan flops 36% less internal power than openroad and sign-off for
# the same activity, and its grid solver 0.180% where sign-off has 0.131% for
# the same instance powers.
CYCLE_DROP_SOLVER ?= openroad
CYCLE_DROP = $(PYTHON) scripts/cycle_power.py --netlist $(OWN_NETLIST) --def $(OWN_DEF) --models $(SIM_MODELS) \
  --bench $(OWN_BENCH) $(if $(SIM_PERIOD_NS),--plusargs +period_ns=$(SIM_PERIOD_NS)) --run '$(SIM_BENCH_RUN)' \
  --window-run '$(SIM_WINDOW_RUN)' --window-exit $(SIM_WINDOW_EXIT) --tick-ps $(SIM_TICK_PS) \
  --scope $(DESIGN_NAME)_tb.dut --lefs $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --tech-lef $(TECH_LEF) \
  --libs $(POWER_LIBS) --sdc "$(FUNC_SDC)" --spef $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef \
  --solver '$(CYCLE_DROP_SOLVER) -exit -no_splash -threads 4 scripts/cycle_drop.tcl' \
  --share $(CYCLE_DROP_SHARE) --limit $(CYCLE_DROP_LIMIT)

.PHONY: cycle-drop cycle-drop-fails

cycle-drop: scripts/cycle_power.py scripts/cycle_drop.tcl
	$(CYCLE_DROP) --out $(CYCLE_DROP_DIR)

# The worst cycles of the last run, with their currents scaled, must break
# the block's share. Doubled currents stay under 1% on every layout (0.49% at
# most, the grade), and the drop is linear in the currents, so ten times is
# the smallest round factor that fails all three (1.8% on release 1.5).
CYCLE_DROP_SCALE := 10
cycle-drop-fails: scripts/cycle_power.py scripts/cycle_drop.tcl
	@mkdir -p $(CYCLE_DROP_DIR)
	! $(CYCLE_DROP) --from-run $(CYCLE_DROP_DIR) --scale $(CYCLE_DROP_SCALE) --out $(CYCLE_DROP_DIR)/scaled \
	  > $(CYCLE_DROP_DIR)/scaled.log
	@grep "FAIL worst-cycle drop" $(CYCLE_DROP_DIR)/scaled.log
	@test $$(grep FAIL $(CYCLE_DROP_DIR)/scaled.log | grep -cv "FAIL worst-cycle drop") -eq 0

ANALYSIS_CHECKS += cycle-drop cycle-drop-fails
