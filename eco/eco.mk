# RELEASE 1.1
# A functional ECO on the routed database of release 1.0, which make builds
# from the frozen RTL and scripts. The RTL and bench changes stand in
# eco/release_1_1.patch and are applied to a copy under build/eco/src.
ECO_ROOT := build/eco
ECO_PATCH := eco/release_1_1.patch
ECO_SRC := $(ECO_ROOT)/src
ECO_STAMP := $(ECO_SRC)/applied.txt
ECO_DESIGN := $(ECO_ROOT)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START_DB := $(FINAL_DIR)/$(DESIGN_NAME).odb
ECO_START_DEF := $(FINAL_DEF)

.PHONY: eco-source eco-bench eco-reason eco-synth eco-layout eco-equiv eco-views eco-views-update eco-signoff \
  eco-signoff-own release-1-0

# The start layout must be the one released as 1.0 (run record R08), byte
# for byte.
release-1-0: $(FINAL_DEF) $(FINAL_GDS)
	sha256sum -c eco/release_1_0.sha256

$(ECO_STAMP) $(ECO_DESIGN) &: $(ECO_PATCH) eco/design_copy.py design.json $(RTL_FILES) tb/$(DESIGN_NAME)_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_PATCH)
	$(PYTHON) eco/design_copy.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $(ECO_DESIGN)
	sha256sum $(ECO_PATCH) > $(ECO_STAMP)

eco-source: $(ECO_STAMP)

# BENCH
# The bench of release 1.1 on its RTL, and its table rewrite sequence alone
# on the frozen RTL, where it must fail: a table write then lands inside a
# position. In the bench of release 1.1 the sequence ends the table_phases
# run, since sign-off takes twelve runs.
ECO_REASON_DESIGN := $(ECO_ROOT)/reason/design.json

eco-bench: $(ECO_STAMP)
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco.toml --only $(BENCH_CHECKS) --out build/signoff_eco_bench

eco-reason: $(ECO_STAMP) eco/design_copy.py
	@mkdir -p $(dir $(ECO_REASON_DESIGN))
	$(PYTHON) eco/design_copy.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --rtl-root "" \
	  --run "+test=table_rewrite +seed=13" --out $(ECO_REASON_DESIGN)
	! $(SIGNOFF) run signoff/$(DESIGN_NAME)_eco.toml --only design,bench -D design=$(ECO_REASON_DESIGN) \
	  --out build/signoff_eco_reason > $(ECO_ROOT)/reason/signoff.log
	@grep -h "^ERROR table_rewrite" build/signoff_eco_reason/bench/*.log | head -3
	@grep "fail run/test=table_rewrite" $(ECO_ROOT)/reason/signoff.log

# SYNTHESIS
# The new RTL gets the same synthesis as the frozen one, and the result is
# compared with the frozen netlist: the registers whose next state differs
# are the ones that the ECO changes.
ECO_SYNTH_DIR := $(ECO_ROOT)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_CHANGED := $(ECO_ROOT)/diff/changed.txt

$(ECO_SYNTH_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(FUNC_SDC) $(SYNTH_SCRIPTS) $(LANES_STAMP)
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -f $@
	$(SYNTH_RUN)

$(ECO_CHANGED): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(EQUIV_SCRIPTS)
	@mkdir -p $(@D)
	$(call EQUIV_DIFF_RUN,$(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_ROOT)/diff/equiv,$@)

eco-synth: $(ECO_CHANGED)
	@cat $(ECO_CHANGED)

# NETLIST EDITS AND ROUTE
# The changed registers take copies of their fan-in cones from the new
# netlist. New cells are legalized with every other cell held, and only the
# nets whose pins changed are routed again.
ECO_PATCH_DIR := $(ECO_ROOT)/patch
ECO_EDITS := $(ECO_PATCH_DIR)/edits.tcl
ECO_PATCH_DB := $(ECO_PATCH_DIR)/$(DESIGN_NAME).odb

$(ECO_EDITS): eco/cone_patch.py scripts/netlist.py $(ECO_CHANGED) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) eco/cone_patch.py --netlist $(ECO_SYNTH_NETLIST) --changed $(ECO_CHANGED) \
	  --models $(SIM_MODELS) --out $@

$(ECO_PATCH_DB) $(ECO_PATCH_DIR)/eco.txt &: eco/function.tcl flow/checks.tcl flow/figures.tcl $(ECO_EDITS) \
    $(ECO_START_DEF)
	$(MAKE) --no-print-directory release-1-0
	ECO_PATCH_DIR=$(ECO_PATCH_DIR) ECO_START_DB=$(ECO_START_DB) ECO_EDITS=$(ECO_EDITS) \
	  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(ECO_PATCH_DIR)/function.log eco/function.tcl

# TIMING REPAIR
# The stage that closed release 1.0 runs again on the patched layout: it
# times both modes at both corners and repairs only what needs it. Its hold
# margin is set just under zero, so that hold is padded only where it fails.
# At the release margin of 0.03 ns the router also pads some seventy sample
# register inputs that the change does not touch and that pass by 0.061 ns.
ECO_HOLD_MARGIN := -0.001
ECO_REPAIR_DIR := $(ECO_ROOT)/repair
ECO_REPAIR_DB := $(ECO_REPAIR_DIR)/$(DESIGN_NAME).odb
ECO_REPAIR_TIMING = ECO_OUT_DIR=$(ECO_REPAIR_DIR) ECO_TAG=$(1) ECO_MODE=$(2) ECO_DB=$(3) ECO_EXTRACT=$(4) \
  SHIFT_SDC="$(SHIFT_SDC)" $(PNR_RUN) -log $(ECO_REPAIR_DIR)/timing_$(1)_$(2).log flow/eco_timing.tcl > /dev/null

$(ECO_REPAIR_DIR)/timing_before_func.txt: flow/eco_timing.tcl flow/figures.tcl $(FUNC_SDC) $(ECO_PATCH_DB)
	@mkdir -p $(ECO_REPAIR_DIR)
	$(call ECO_REPAIR_TIMING,before,func,$(ECO_PATCH_DB),1)

$(ECO_REPAIR_DIR)/timing_before_shift.txt: $(SHIFT_SDC) $(ECO_REPAIR_DIR)/timing_before_func.txt
	$(call ECO_REPAIR_TIMING,before,shift,$(ECO_PATCH_DB),0)

$(ECO_REPAIR_DB) $(ECO_REPAIR_DIR)/eco.txt &: flow/eco.tcl eco/eco.mk $(ECO_REPAIR_DIR)/timing_before_shift.txt
	ECO_OUT_DIR=$(ECO_REPAIR_DIR) ECO_SOURCE_DB=$(ECO_PATCH_DB) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(ECO_REPAIR_DIR)/eco.log flow/eco.tcl

$(ECO_REPAIR_DIR)/timing_after_func.txt: $(ECO_REPAIR_DB)
	$(call ECO_REPAIR_TIMING,after,func,$(ECO_REPAIR_DB),1)

$(ECO_REPAIR_DIR)/timing_after_shift.txt: $(SHIFT_SDC) $(ECO_REPAIR_DIR)/timing_after_func.txt
	$(call ECO_REPAIR_TIMING,after,shift,$(ECO_REPAIR_DB),0)

# FINAL VIEWS
ECO_FINAL_DIR := $(ECO_ROOT)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/$(DESIGN_NAME).v
ECO_IMAGE := doc/images/routed_1_1.png

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: flow/final.tcl $(ECO_REPAIR_DIR)/timing_after_shift.txt
	@mkdir -p $(ECO_FINAL_DIR)
	FINAL_OUT_DIR=$(ECO_FINAL_DIR) FINAL_SOURCE_DB=$(ECO_REPAIR_DB) \
	  $(PNR_RUN) -log $(ECO_FINAL_DIR)/final.log flow/final.tcl

$(ECO_FINAL_GDS): flow/gds_merge.py $(ECO_FINAL_DEF)
	$(KLAYOUT) -zz -rd def_file=$(ECO_FINAL_DEF) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out_file=$@ \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds_merge.py > $(ECO_FINAL_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -2 $(ECO_FINAL_DIR)/gds_merge.log

$(ECO_IMAGE): $(ECO_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(ECO_FINAL_DEF) PLACED_IMAGE=$@ \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log $(ECO_FINAL_DIR)/picture.log flow/picture.tcl

eco-layout: $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) $(ECO_IMAGE)
	@cat $(ECO_PATCH_DIR)/eco.txt | grep -v "^  "
	@cat $(ECO_REPAIR_DIR)/timing_before_func.txt $(ECO_REPAIR_DIR)/timing_before_shift.txt \
	  $(ECO_REPAIR_DIR)/eco.txt $(ECO_REPAIR_DIR)/timing_after_func.txt $(ECO_REPAIR_DIR)/timing_after_shift.txt

# HAND-OFF VIEWS
# The rules of release 1.0's views, pointed at the ECO layout, with shift
# models added. The LEF pins must not move, which the frozen check holds.
ECO_VIEW_VARIABLES = VIEWS_DIR=$(ECO_ROOT)/views VIEWS_SOURCE_DB=$(ECO_FINAL_DIR)/$(DESIGN_NAME).odb \
  VIEWS_SOURCE_DEF=$(ECO_FINAL_DEF) VIEWS_SOURCE_NETLIST=$(ECO_FINAL_NETLIST) \
  VIEWS_SOURCE_SLOW_SPEF=$(ECO_REPAIR_DIR)/$(DESIGN_NAME)_after_slow.spef \
  VIEWS_SOURCE_FAST_SPEF=$(ECO_REPAIR_DIR)/$(DESIGN_NAME)_after_fast.spef \
  VIEW_MODES="func shift" VIEWS_COMMITTED=views/release_1_1 VIEW_CHECK_DIR=$(ECO_ROOT)/own/views

eco-views: eco-layout
	$(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) views

eco-views-update: eco-layout
	$(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) views-update

# EQUIVALENCE
# The routed netlist of the ECO against the new synthesis, scan held off.
eco-equiv: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(EQUIV_SCRIPTS)
	$(EQUIV_RUN) --golden $(ECO_SYNTH_NETLIST) --netlist $(ECO_FINAL_NETLIST) --scan --out $(ECO_ROOT)/equiv

# SIGN-OFF
# The ECO has its own configuration: the locked limits, the frozen layout of
# release 1.0 and goals on the size of the change. The own checks run on the
# ECO's views, with the patched testbench's workload for the idle ratio.
eco-signoff: eco-layout eco-views
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_eco.toml $(SIGNOFF_ARGS) --out build/signoff_eco
	$(MAKE) --no-print-directory eco-signoff-own

eco-signoff-own: eco-layout eco-views
	$(MAKE) -j1 --no-print-directory OWN_DEF=$(ECO_FINAL_DEF) OWN_GDS=$(ECO_FINAL_GDS) \
	  OWN_NETLIST=$(ECO_FINAL_NETLIST) OWN_BENCH=$(ECO_SRC)/tb/$(DESIGN_NAME)_tb.sv \
	  RESET_X_RTL="$(ECO_RTL_FILES)" OWN_DIR=$(ECO_ROOT)/own CHECK_DIR=$(ECO_ROOT)/checks \
	  $(ECO_VIEW_VARIABLES) signoff-own
