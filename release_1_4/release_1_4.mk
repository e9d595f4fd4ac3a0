# RELEASE 1.4
# Release 1.3 with spare cells for metal-only fixes. The stage starts from
# release 1.3's saved final database and builds under build/release_1_4:
# the RTL, bench, tree and every cell of release 1.3 stay as they are.
SPARE_ROOT := build/release_1_4
SPARE_PLAN := release_1_4/spare_plan.txt
SPARE_START_DB := $(LOW_POWER_FLOW_DIR)/final/$(DESIGN_NAME).odb
SPARE_START_DEF := $(LOW_POWER_FLOW_DIR)/final/$(DESIGN_NAME).def
SPARE_START_SLOW_SPEF := $(LOW_POWER_FLOW_DIR)/eco/$(DESIGN_NAME)_after_slow.spef
SPARE_DIR := $(SPARE_ROOT)/spare
SPARE_BUDGET := $(SPARE_DIR)/budget.txt
SPARE_GROUPS := $(SPARE_DIR)/groups.txt
SPARE_DB := $(SPARE_DIR)/$(DESIGN_NAME).odb
SPARE_TIMING_DIR := $(SPARE_ROOT)/timing
SPARE_FINAL_DIR := $(SPARE_ROOT)/final
SPARE_FINAL_DEF := $(SPARE_FINAL_DIR)/$(DESIGN_NAME).def
SPARE_FINAL_GDS := $(SPARE_FINAL_DIR)/$(DESIGN_NAME).gds
SPARE_FINAL_NETLIST := $(SPARE_FINAL_DIR)/$(DESIGN_NAME).v
SPARE_CONFIG := signoff/$(DESIGN_NAME)_spare.toml
SPARE_IMAGE := doc/images/routed_1_4.png

.PHONY: spare-layout spare-layout-files spare-views spare-views-update spare-signoff spare-signoff-own \
  spare-check spare-check-fails idle-power-bound-fails power-window-fails

# SPARE PLAN
# Setup slack of each unit's registers at the slow corner sets its reach,
# and the groups are placed beside the registers.
$(SPARE_BUDGET): flow/spare_budget.tcl $(SPARE_PLAN) $(FUNC_SDC) $(SPARE_START_DB) $(SPARE_START_SLOW_SPEF)
	@mkdir -p $(SPARE_DIR)
	BUDGET_DB=$(SPARE_START_DB) BUDGET_SPEF=$(SPARE_START_SLOW_SPEF) SPARE_PLAN=$(SPARE_PLAN) BUDGET_REPORT=$@ \
	  $(PNR_RUN) -log $(SPARE_DIR)/budget.log flow/spare_budget.tcl > /dev/null
	@cat $@

$(SPARE_GROUPS): scripts/spare_groups.py scripts/spare_plan.py $(SPARE_PLAN) $(SPARE_BUDGET) $(SPARE_START_DEF)
	$(PYTHON) scripts/spare_groups.py --def $(SPARE_START_DEF) --plan $(SPARE_PLAN) --budget $(SPARE_BUDGET) \
	  --lef $(SC_LEF) --out $@

# INSERTION
# Only the tie nets are routed; fill is placed again.
$(SPARE_DB) $(SPARE_DIR)/spare.txt &: flow/spare.tcl flow/checks.tcl flow/figures.tcl $(SPARE_GROUPS) \
    $(SPARE_START_DB)
	SPARE_DIR=$(SPARE_DIR) SPARE_START_DB=$(SPARE_START_DB) SPARE_GROUPS=$(SPARE_GROUPS) \
	  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(SPARE_DIR)/spare.log flow/spare.tcl > /dev/null
	@grep -v "^  " $(SPARE_DIR)/spare.txt

# TIMING
# Both modes at both corners on the extracted wires, as the ECO stage of
# release 1.3 timed its layout; the parasitics serve the views.
SPARE_TIMING = ECO_OUT_DIR=$(SPARE_TIMING_DIR) ECO_TAG=after ECO_MODE=$(1) ECO_DB=$(SPARE_DB) ECO_EXTRACT=$(2) \
  SHIFT_SDC="$(SHIFT_SDC)" $(PNR_RUN) -log $(SPARE_TIMING_DIR)/timing_after_$(1).log flow/eco_timing.tcl > /dev/null

$(SPARE_TIMING_DIR)/timing_after_func.txt: flow/eco_timing.tcl flow/figures.tcl $(FUNC_SDC) $(SPARE_DB)
	@mkdir -p $(SPARE_TIMING_DIR)
	$(call SPARE_TIMING,func,1)

$(SPARE_TIMING_DIR)/timing_after_shift.txt: $(SHIFT_SDC) $(SPARE_TIMING_DIR)/timing_after_func.txt
	$(call SPARE_TIMING,shift,0)

# FINAL VIEWS
$(SPARE_FINAL_DEF) $(SPARE_FINAL_NETLIST) &: flow/final.tcl $(SPARE_TIMING_DIR)/timing_after_shift.txt
	@mkdir -p $(SPARE_FINAL_DIR)
	FINAL_OUT_DIR=$(SPARE_FINAL_DIR) FINAL_SOURCE_DB=$(SPARE_DB) \
	  $(PNR_RUN) -log $(SPARE_FINAL_DIR)/final.log flow/final.tcl > /dev/null

$(SPARE_FINAL_GDS): flow/gds_merge.py $(SPARE_FINAL_DEF)
	$(KLAYOUT) -zz -rd def_file=$(SPARE_FINAL_DEF) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out_file=$@ \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds_merge.py > $(SPARE_FINAL_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(SPARE_FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -2 $(SPARE_FINAL_DIR)/gds_merge.log

$(SPARE_IMAGE): $(SPARE_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(SPARE_FINAL_DEF) PLACED_IMAGE=$@ \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log $(SPARE_FINAL_DIR)/picture.log flow/picture.tcl

# The spare cells by unit over the block's cells and SRAMs
SPARE_GROUPS_IMAGE := doc/images/spares_1_4.png

$(SPARE_GROUPS_IMAGE): scripts/spare_picture.py scripts/spare_plan.py $(SPARE_FINAL_DEF)
	$(PYTHON) scripts/spare_picture.py --def $(SPARE_FINAL_DEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --out $@

spare-layout-files: $(SPARE_FINAL_GDS) $(SPARE_FINAL_NETLIST) $(SPARE_IMAGE) $(SPARE_GROUPS_IMAGE)
	@cat $(LOW_POWER_FLOW_DIR)/eco/timing_after_func.txt $(LOW_POWER_FLOW_DIR)/eco/timing_after_shift.txt \
	  | sed 's/^after /1.3   /'
	@cat $(SPARE_TIMING_DIR)/timing_after_func.txt $(SPARE_TIMING_DIR)/timing_after_shift.txt | sed 's/^after /1.4   /'

# Release 1.3 is built first: its final database, DEF and slow parasitics
# are the stage's inputs.
spare-layout:
	$(MAKE) --no-print-directory lp-layout
	$(MAKE) --no-print-directory spare-layout-files

# HAND-OFF VIEWS
# Release 1.3's rules, pointed at the layout with spares.
SPARE_VARIABLES = VIEWS_DIR=$(SPARE_ROOT)/views VIEWS_SOURCE_DB=$(SPARE_FINAL_DIR)/$(DESIGN_NAME).odb \
  VIEWS_SOURCE_DEF=$(SPARE_FINAL_DEF) VIEWS_SOURCE_NETLIST=$(SPARE_FINAL_NETLIST) \
  VIEWS_SOURCE_SLOW_SPEF=$(SPARE_TIMING_DIR)/$(DESIGN_NAME)_after_slow.spef \
  VIEWS_SOURCE_FAST_SPEF=$(SPARE_TIMING_DIR)/$(DESIGN_NAME)_after_fast.spef \
  VIEWS_COMMITTED=views/release_1_4 VIEW_CHECK_DIR=$(SPARE_ROOT)/own/views \
  OWN_DEF=$(SPARE_FINAL_DEF) OWN_GDS=$(SPARE_FINAL_GDS) OWN_NETLIST=$(SPARE_FINAL_NETLIST) \
  OWN_DIR=$(SPARE_ROOT)/own CHECK_DIR=$(SPARE_ROOT)/checks

spare-views: spare-layout
	$(LOW_POWER_MAKE) $(SPARE_VARIABLES) views

spare-views-update: spare-layout
	$(LOW_POWER_MAKE) $(SPARE_VARIABLES) views-update

# SIGN-OFF
# Release 1.3's own checks on the layout with spares, with release 1.3's
# idle power as a bound, then the spare inventory with its faults.
SPARE_IDLE_MAXIMUM_MW := 1.59

spare-signoff: spare-views
	$(SIGNOFF) run $(SPARE_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_spare
	$(MAKE) --no-print-directory spare-signoff-own

spare-signoff-own: spare-views
	$(LOW_POWER_MAKE) -j1 $(SPARE_VARIABLES) OWN_BENCH=$(LOW_POWER_SRC)/tb/$(DESIGN_NAME)_tb.sv \
	  RESET_X_RTL="$(LOW_POWER_RTL_FILES)" START_UTIL_CHECKS=start-util-report \
	  IDLE_MAXIMUM_MW=$(SPARE_IDLE_MAXIMUM_MW) signoff-own idle-power-bound-fails
	$(MAKE) --no-print-directory spare-check spare-check-fails power-window-fails

# With a bound under the layout's own idle power, the idle check must fail
# on the bound alone.
idle-power-bound-fails: $(OWN_NETLIST) $(OWN_DEF)
	@mkdir -p $(POWER_DIR)
	! $(IDLE_POWER) --netlist $(OWN_NETLIST) --out $(POWER_DIR)/bound --idle-maximum-mw 1.0 \
	  > $(POWER_DIR)/bound.log
	@grep "FAIL idle power [0-9.]* mW is over 1.0 mW" $(POWER_DIR)/bound.log
	@test $$(grep -c FAIL $(POWER_DIR)/bound.log) -eq 1

# SPARE CELLS
SPARE_CHECK = $(PYTHON) scripts/spare_check.py --plan $(SPARE_PLAN) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
  --chains $(LOW_POWER_FLOW_DIR)/scan/scan_chains.txt --start-def $(LOW_POWER_FLOW_DIR)/scan/$(DESIGN_NAME)_swap.def
SPARE_FAULTS := $(SPARE_ROOT)/checks/spare

spare-check: $(SPARE_FINAL_DEF) $(SPARE_GROUPS)
	$(SPARE_CHECK) --def $(SPARE_FINAL_DEF) --groups $(SPARE_GROUPS)

# Three bad inputs: a spare flop's clock pin moved onto a clock net of
# release 1.3, a group that lost its buffers, and a window reach cut to
# 100 um.
spare-check-fails: scripts/spare_faults.py $(SPARE_FINAL_DEF) $(SPARE_GROUPS)
	@mkdir -p $(SPARE_FAULTS)
	$(PYTHON) scripts/spare_faults.py --def $(SPARE_FINAL_DEF) --out $(SPARE_FAULTS)/clocked.def \
	  --clock-pin spare_regport0_flop_0 "u_core_registers.xfer_rdata[4]"
	! $(SPARE_CHECK) --def $(SPARE_FAULTS)/clocked.def --groups $(SPARE_GROUPS) > $(SPARE_FAULTS)/clocked.log
	@grep "FAIL spare ties: input spare_regport0_flop_0/CLK is on net" $(SPARE_FAULTS)/clocked.log
	$(PYTHON) scripts/spare_faults.py --def $(SPARE_FINAL_DEF) --out $(SPARE_FAULTS)/unbuffered.def \
	  --remove spare_window3_buf_
	! $(SPARE_CHECK) --def $(SPARE_FAULTS)/unbuffered.def --groups $(SPARE_GROUPS) > $(SPARE_FAULTS)/unbuffered.log
	@grep "FAIL spare inventory: group window3 has 0 buf, the plan 1" $(SPARE_FAULTS)/unbuffered.log
	sed "s/^reach window .*/reach window 100 0/" $(SPARE_GROUPS) > $(SPARE_FAULTS)/groups_short.txt
	! $(SPARE_CHECK) --def $(SPARE_FINAL_DEF) --groups $(SPARE_FAULTS)/groups_short.txt > $(SPARE_FAULTS)/short.log
	@grep -m1 "FAIL spare reach: .* of window is [0-9]* um from a .*, over 100 um" $(SPARE_FAULTS)/short.log

# POWER AGAINST RELEASE 1.3
# The configuration holds sign-off's power within 0.05 mW of release 1.3's.
# Release 1.1's layout, at 29.17 mW, must fail that goal.
power-window-fails:
	! $(SIGNOFF) run $(SPARE_CONFIG) --only power,goals -D final=$(ECO_FINAL_DIR) \
	  --out $(SPARE_ROOT)/signoff_power_fault > $(SPARE_ROOT)/power_fault.log
	@grep "fail power_mw/max: 29.1[0-9]* (at most 25.36)" $(SPARE_ROOT)/power_fault.log

# Any target of the standard rules, built for release 1.4: make spare-run-TARGET
spare-run-%:
	$(LOW_POWER_MAKE) $(SPARE_VARIABLES) $*
