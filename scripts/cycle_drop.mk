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

# Cycles are kept by their total and by their energy in each region of a 4 x
# 4 grid over the die, because the drop at a point follows the current near
# it. Four single-threaded solver runs share the work.
CYCLE_DROP_REGIONS := 4x4
CYCLE_DROP_JOBS := 4
CYCLE_DROP = $(PYTHON) scripts/cycle_power.py --netlist $(OWN_NETLIST) --def $(OWN_DEF) --models $(SIM_MODELS) \
  --bench $(OWN_BENCH) $(if $(SIM_PERIOD_NS),--plusargs +period_ns=$(SIM_PERIOD_NS)) --run '$(SIM_BENCH_RUN)' \
  --window-run '$(SIM_WINDOW_RUN)' --window-exit $(SIM_WINDOW_EXIT) --tick-ps $(SIM_TICK_PS) \
  --scope $(DESIGN_NAME)_tb.dut --lefs $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --tech-lef $(TECH_LEF) \
  --libs $(POWER_LIBS) --sdc "$(FUNC_SDC)" --spef $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef \
  --solver '$(CYCLE_DROP_SOLVER) -exit -no_splash -threads 1 scripts/cycle_drop.tcl' --jobs $(CYCLE_DROP_JOBS) \
  --regions $(CYCLE_DROP_REGIONS) --share $(CYCLE_DROP_SHARE) --limit $(CYCLE_DROP_LIMIT)

.PHONY: cycle-drop cycle-drop-fails

cycle-drop: scripts/cycle_power.py scripts/cycle_drop.tcl
	$(CYCLE_DROP) --out $(CYCLE_DROP_DIR)

# The cycles that gave the worst drop of each rail in the last run, with
# their currents scaled, must break the block's share. The drop is linear in
# the currents, and the worst cycles give more than 0.1% on every layout, so
# ten times their currents fails all three (2.83% on the grade).
CYCLE_DROP_SCALE := 10
cycle-drop-fails: scripts/cycle_power.py scripts/cycle_drop.tcl
	@mkdir -p $(CYCLE_DROP_DIR)
	! $(CYCLE_DROP) --from-run $(CYCLE_DROP_DIR) --scale $(CYCLE_DROP_SCALE) --out $(CYCLE_DROP_DIR)/scaled \
	  > $(CYCLE_DROP_DIR)/scaled.log
	@grep "FAIL worst-cycle drop" $(CYCLE_DROP_DIR)/scaled.log
	@test $$(grep FAIL $(CYCLE_DROP_DIR)/scaled.log | grep -cv "FAIL worst-cycle drop") -eq 0

ANALYSIS_CHECKS += cycle-drop cycle-drop-fails
