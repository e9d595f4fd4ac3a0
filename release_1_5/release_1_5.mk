# RELEASE 1.5
# A metal-only change on release 1.4: two sticky flags in ERRORS and ID
# version 2, mapped onto release 1.4's spare cells by moving pins between
# nets on a copy of its final database. Every cell of release 1.4, fill
# included, keeps its master and place. The RTL change is
# eco/release_1_5.patch and the bench change eco/release_1_5_bench.patch,
# both applied to a copy of release 1.4's sources, which are release 1.3's.
METAL_ROOT := build/release_1_5
METAL_PATCH := eco/release_1_5.patch
METAL_BENCH_PATCH := eco/release_1_5_bench.patch
METAL_EDITS := eco/release_1_5.tcl
METAL_SRC := $(METAL_ROOT)/src
METAL_STAMP := $(METAL_SRC)/applied.txt
METAL_DESIGN := $(METAL_ROOT)/design.json
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_CONFIG := signoff/$(DESIGN_NAME)_metal.toml

.PHONY: metal-source metal-bench

# SOURCES
$(METAL_STAMP) $(METAL_DESIGN) &: $(METAL_PATCH) $(METAL_BENCH_PATCH) eco/design_copy.py $(LOW_POWER_STAMP)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $(LOW_POWER_SRC)/design.json $(METAL_SRC)/
	patch -s -d $(METAL_SRC) -p1 < $(METAL_PATCH)
	patch -s -d $(METAL_SRC) -p1 < $(METAL_BENCH_PATCH)
	$(PYTHON) eco/design_copy.py --design $(METAL_SRC)/design.json --root $(METAL_SRC) --out $(METAL_DESIGN)
	sha256sum $(METAL_PATCH) $(METAL_BENCH_PATCH) > $(METAL_STAMP)

metal-source: $(METAL_STAMP)

metal-bench: $(METAL_STAMP)
	$(SIGNOFF) run $(METAL_CONFIG) --only $(BENCH_CHECKS) --out build/signoff_metal_bench

# SYNTHESIS
# Release 1.5's RTL gets release 1.3's synthesis; equivalence compares the
# metal fix with this netlist.
METAL_NETLIST := $(METAL_ROOT)/synth/$(DESIGN_NAME).v

$(METAL_NETLIST): SYNTH_DIR = $(METAL_ROOT)/synth
$(METAL_NETLIST): RTL_FILES = $(METAL_RTL_FILES)
$(METAL_NETLIST): $(METAL_STAMP) $(FUNC_SDC) $(SYNTH_SCRIPTS)
	@mkdir -p $(METAL_ROOT)/synth
	@rm -f $@
	$(SYNTH_RUN)

# METAL STAGE
# Pins move between nets on a copy of release 1.4's final database, and only
# the touched nets are routed again.
METAL_DIR := $(METAL_ROOT)/metal
METAL_DB := $(METAL_DIR)/$(DESIGN_NAME).odb
METAL_USED := $(METAL_DIR)/used.txt
METAL_RUN = METAL_DIR=$(1) METAL_MAX_FANOUT=$(2) METAL_START_DB=$(SPARE_FINAL_DIR)/$(DESIGN_NAME).odb \
  METAL_EDITS=$(3) $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(1)/metal.log flow/metal_eco.tcl

$(METAL_DB) $(METAL_DIR)/metal.txt $(METAL_USED) &: flow/metal_eco.tcl flow/checks.tcl $(METAL_EDITS) \
    $(SPARE_FINAL_DEF)
	@mkdir -p $(METAL_DIR)
	$(call METAL_RUN,$(METAL_DIR),8,$(METAL_EDITS)) > /dev/null || { grep "CHECK\|Error" $(METAL_DIR)/metal.log; exit 1; }
	@grep -v "^  " $(METAL_DIR)/metal.txt

# TIMING
# Both modes at both corners on the extracted wires; the parasitics serve
# the views.
METAL_TIMING_DIR := $(METAL_ROOT)/timing
METAL_TIMING = ECO_OUT_DIR=$(METAL_TIMING_DIR) ECO_TAG=after ECO_MODE=$(1) ECO_DB=$(METAL_DB) ECO_EXTRACT=$(2) \
  SHIFT_SDC="$(SHIFT_SDC)" $(PNR_RUN) -log $(METAL_TIMING_DIR)/timing_after_$(1).log flow/eco_timing.tcl > /dev/null

$(METAL_TIMING_DIR)/timing_after_func.txt: flow/eco_timing.tcl flow/figures.tcl $(FUNC_SDC) $(METAL_DB)
	@mkdir -p $(METAL_TIMING_DIR)
	$(call METAL_TIMING,func,1)

$(METAL_TIMING_DIR)/timing_after_shift.txt: $(SHIFT_SDC) $(METAL_TIMING_DIR)/timing_after_func.txt
	$(call METAL_TIMING,shift,0)

# FINAL VIEWS
METAL_FINAL_DIR := $(METAL_ROOT)/final
METAL_FINAL_DEF := $(METAL_FINAL_DIR)/$(DESIGN_NAME).def
METAL_FINAL_GDS := $(METAL_FINAL_DIR)/$(DESIGN_NAME).gds
METAL_FINAL_NETLIST := $(METAL_FINAL_DIR)/$(DESIGN_NAME).v
METAL_IMAGE := doc/images/routed_1_5.png

$(METAL_FINAL_DEF) $(METAL_FINAL_NETLIST) &: flow/final.tcl $(METAL_TIMING_DIR)/timing_after_shift.txt
	@mkdir -p $(METAL_FINAL_DIR)
	FINAL_OUT_DIR=$(METAL_FINAL_DIR) FINAL_SOURCE_DB=$(METAL_DB) \
	  $(PNR_RUN) -log $(METAL_FINAL_DIR)/final.log flow/final.tcl > /dev/null

$(METAL_FINAL_GDS): flow/gds_merge.py $(METAL_FINAL_DEF)
	$(KLAYOUT) -zz -rd def_file=$(METAL_FINAL_DEF) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out_file=$@ \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds_merge.py > $(METAL_FINAL_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(METAL_FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -2 $(METAL_FINAL_DIR)/gds_merge.log

$(METAL_IMAGE): $(METAL_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(METAL_FINAL_DEF) PLACED_IMAGE=$@ \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log $(METAL_FINAL_DIR)/picture.log flow/picture.tcl

.PHONY: metal-layout metal-layout-files

metal-layout-files: $(METAL_NETLIST) $(METAL_FINAL_GDS) $(METAL_FINAL_NETLIST) $(METAL_IMAGE)
	@cat $(SPARE_TIMING_DIR)/timing_after_func.txt $(SPARE_TIMING_DIR)/timing_after_shift.txt | sed 's/^after /1.4   /'
	@cat $(METAL_TIMING_DIR)/timing_after_func.txt $(METAL_TIMING_DIR)/timing_after_shift.txt | sed 's/^after /1.5   /'

# Release 1.4 is built first: its final database is the stage's input.
metal-layout:
	$(MAKE) --no-print-directory spare-layout
	$(MAKE) --no-print-directory metal-layout-files

# SLACK AT THE NEW REGISTERS
# Setup at slow and hold at fast in both modes, on the parasitics of the
# sign-off run (make metal-signoff first): the registers that the fix feeds,
# the chain successors of the two flags, and every register on the two
# clock leaves that gained a flag.
METAL_SLACK_PINS := spare_regport0_flop_1/D spare_sample1_flop_0/D {u_core_registers.xfer_rdata[4]$$_DFF_P_/D} \
  {u_core_registers.xfer_rdata[5]$$_DFF_P_/D} {u_core_registers.xfer_rdata[8]$$_DFF_P_/D} \
  {u_core_registers.xfer_rdata[9]$$_DFF_P_/D} {u_core_registers.xfer_rdata[9]$$_DFF_P_/SCD} \
  {u_sample_input.event_line_early$$_DFF_PP0_/SCD}
METAL_SLACK = SHIFT_SDC="$(SHIFT_SDC)" SLACK_DB=$(METAL_DB) SLACK_PINS='$(METAL_SLACK_PINS)' SLACK_MODE=$(1) \
  SLACK_LEAVES_OF='spare_regport0_flop_1 spare_sample1_flop_0' \
  SLACK_SLOW_SPEF=$(METAL_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
  SLACK_FAST_SPEF=$(METAL_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
  $(PNR_RUN) -log $(METAL_ROOT)/slack_$(1).log flow/endpoint_slack.tcl | grep -A40 "^leaf"
METAL_SIGNOFF_DIR ?= build/signoff_metal

.PHONY: metal-slack

metal-slack: flow/endpoint_slack.tcl $(METAL_DB)
	@$(call METAL_SLACK,func)
	@$(call METAL_SLACK,shift)

# EQUIVALENCE
# The patched RTL against the layout's netlist in full, and synthesis of the
# patched RTL against it register by register, both with scan held off.
.PHONY: metal-equiv metal-equiv-fails

metal-equiv: $(METAL_NETLIST) $(METAL_FINAL_NETLIST) $(EQUIV_SCRIPTS)
	$(EQUIV_RUN) --files "$(METAL_RTL_FILES)" --netlist $(METAL_FINAL_NETLIST) --scan \
	  --out $(METAL_ROOT)/equiv/rtl > $(METAL_ROOT)/equiv_rtl.log
	$(EQUIV_RUN) --files "$(METAL_RTL_FILES)" --golden $(METAL_NETLIST) --netlist $(METAL_FINAL_NETLIST) --scan \
	  --out $(METAL_ROOT)/equiv/synth > $(METAL_ROOT)/equiv_synth.log

# Release 1.4's RTL must differ from release 1.5's layout.
metal-equiv-fails: $(METAL_FINAL_NETLIST) $(EQUIV_SCRIPTS)
	! $(EQUIV_RUN) --files "$(LOW_POWER_RTL_FILES)" --netlist $(METAL_FINAL_NETLIST) --scan \
	  --out $(METAL_ROOT)/equiv/old_rtl > $(METAL_ROOT)/equiv_old_rtl.log
	@grep -m1 "Verdict: NOT-EQUIVALENT" $(METAL_ROOT)/equiv_old_rtl.log

# GLOBAL-ROUTE DEMAND
# A fresh global route of every net on the finished layouts of releases 1.4
# and 1.5, with the flow's reserves, for the run record.
METAL_DEMAND = @mkdir -p $(METAL_ROOT)/demand/$(1); DEMAND_DB=$(2) DEMAND_DIR=$(METAL_ROOT)/demand/$(1) \
  $(PNR_RUN) -log $(METAL_ROOT)/demand/$(1)/demand.log flow/route_demand.tcl > /dev/null; \
  sed 's/^/$(1) /' $(METAL_ROOT)/demand/$(1)/demand.txt

.PHONY: metal-demand

metal-demand: flow/route_demand.tcl flow/figures.tcl $(METAL_DB)
	$(call METAL_DEMAND,1.4,$(SPARE_FINAL_DIR)/$(DESIGN_NAME).odb)
	$(call METAL_DEMAND,1.5,$(METAL_DB))

# HAND-OFF VIEWS
# Release 1.3's rules, pointed at release 1.5's layout.
METAL_CHAINS := $(METAL_ROOT)/scan_chains.txt
METAL_VARIABLES = VIEWS_DIR=$(METAL_ROOT)/views VIEWS_SOURCE_DB=$(METAL_FINAL_DIR)/$(DESIGN_NAME).odb \
  VIEWS_SOURCE_DEF=$(METAL_FINAL_DEF) VIEWS_SOURCE_NETLIST=$(METAL_FINAL_NETLIST) \
  VIEWS_SOURCE_SLOW_SPEF=$(METAL_TIMING_DIR)/$(DESIGN_NAME)_after_slow.spef \
  VIEWS_SOURCE_FAST_SPEF=$(METAL_TIMING_DIR)/$(DESIGN_NAME)_after_fast.spef \
  VIEWS_COMMITTED=views/release_1_5 VIEW_CHECK_DIR=$(METAL_ROOT)/own/views \
  OWN_DEF=$(METAL_FINAL_DEF) OWN_GDS=$(METAL_FINAL_GDS) OWN_NETLIST=$(METAL_FINAL_NETLIST) \
  OWN_DIR=$(METAL_ROOT)/own CHECK_DIR=$(METAL_ROOT)/checks CHECK_CHAINS=$(METAL_CHAINS)

.PHONY: metal-views metal-views-update metal-signoff metal-signoff-own metal-power-window-fails metal-run-%

metal-views: metal-layout
	$(LOW_POWER_MAKE) $(METAL_VARIABLES) views

metal-views-update: metal-layout
	$(LOW_POWER_MAKE) $(METAL_VARIABLES) views-update

# SCAN CHAINS
# Each new flop follows the chain flop that the metal stage names, so its
# chain grows by one.
$(METAL_CHAINS): $(LOW_POWER_FLOW_DIR)/scan/scan_chains.txt $(METAL_DIR)/metal.txt
	@mkdir -p $(@D)
	$(PYTHON) scripts/chain_inserts.py --chains $< --report $(METAL_DIR)/metal.txt --out $@

# SIGN-OFF
# Release 1.4's own checks on release 1.5, with the patched bench. Both
# flags run on free clk_core leaves, so the idle bound is release 1.4's
# 1.59 mW plus their clock pins: 2.9 uW of internal power each (typical
# Liberty, 0.021 pJ a cycle at 140 MHz) and 44 fF of pins and new leaf wire
# (192 um) switched at 1.2 V, 8.9 uW, so 0.015 mW in all.
METAL_IDLE_MAXIMUM_MW := 1.605

metal-signoff: metal-views $(METAL_CHAINS)
	$(SIGNOFF) run $(METAL_CONFIG) $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF_DIR)
	$(MAKE) --no-print-directory metal-signoff-own

metal-signoff-own: metal-views $(METAL_CHAINS)
	$(LOW_POWER_MAKE) -j1 $(METAL_VARIABLES) OWN_BENCH=$(METAL_SRC)/tb/$(DESIGN_NAME)_tb.sv \
	  RESET_X_RTL="$(METAL_RTL_FILES)" START_UTIL_CHECKS=start-util-report \
	  IDLE_MAXIMUM_MW=$(METAL_IDLE_MAXIMUM_MW) signoff-own idle-power-bound-fails
	$(MAKE) --no-print-directory metal-equiv metal-equiv-fails metal-slack metal-demand metal-layers metal-layers-fails metal-spares metal-spares-fails \
	  metal-stage-fails metal-power-window-fails

# POWER AGAINST RELEASE 1.4
# The configuration holds sign-off's power within 0.05 mW of release 1.4's.
# Release 1.1's layout, at 29.17 mW with release 1.4's bench, must fail
# that goal.
metal-power-window-fails:
	! $(SIGNOFF) run $(METAL_CONFIG) --only power,goals -D final=$(ECO_FINAL_DIR) -D design=$(LOW_POWER_DESIGN) \
	  --out $(METAL_ROOT)/signoff_power_fault > $(METAL_ROOT)/power_fault.log
	@grep "fail power_mw/max: 29.1[0-9]* (at most 25.37)" $(METAL_ROOT)/power_fault.log

# Any target of the standard rules, built for release 1.5: make metal-run-TARGET
metal-run-%:
	$(LOW_POWER_MAKE) $(METAL_VARIABLES) $*

# METAL STAGE FAULTS
# The stage must fail on a fix that moves a cell, and on release 1.5's fix
# held to a fanout limit of 7, which its busiest taps reach.
METAL_FAULTS := $(METAL_ROOT)/faults/stage

metal-stage-fails: flow/metal_eco.tcl $(METAL_EDITS) $(SPARE_FINAL_DEF)
	@mkdir -p $(METAL_FAULTS)/moved $(METAL_FAULTS)/fanout
	printf 'source %s\nset cell [find_cell spare_regport0_buf_0]\n$$cell setLocation %s\n' $(METAL_EDITS) \
	  '{*}[lmap value [$$cell getLocation] {expr {$$value + 480}}]' > $(METAL_FAULTS)/moved/edits.tcl
	! $(call METAL_RUN,$(METAL_FAULTS)/moved,8,$(METAL_FAULTS)/moved/edits.tcl) > /dev/null
	@grep "CHECK base layers: cell spare_regport0_buf_0 changed" $(METAL_FAULTS)/moved/metal.log
	! $(call METAL_RUN,$(METAL_FAULTS)/fanout,7,$(METAL_EDITS)) > /dev/null
	@grep -m2 "CHECK fanout: .* has 8 loads, at most 7" $(METAL_FAULTS)/fanout/metal.log

-include release_1_5/bench.mk
-include release_1_5/checks.mk
