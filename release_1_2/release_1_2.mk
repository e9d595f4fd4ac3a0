# RELEASE 1.2
# The 160 MHz grade with release 1.6's change: the enable and write
# registers of the eight SRAMs lose their asynchronous clear, by a
# metal-only change on a copy of the grade's final database. The RTL is
# release 1.1's with eco/release_1_2.patch, the bench release 1.1's with
# eco/release_1_2_bench.patch, run at the grade's period. Every stage after
# the metal one runs with the grade's constraints.
GRADE_SYNC_ROOT := build/release_1_2
GRADE_SYNC_PATCH := eco/release_1_2.patch
GRADE_SYNC_BENCH_PATCH := eco/release_1_2_bench.patch
GRADE_SYNC_EDITS := eco/release_1_2.tcl
GRADE_SYNC_SRC := $(GRADE_SYNC_ROOT)/src
GRADE_SYNC_STAMP := $(GRADE_SYNC_SRC)/applied.txt
GRADE_SYNC_DESIGN := $(GRADE_SYNC_ROOT)/design.json
GRADE_SYNC_RTL_FILES := $(addprefix $(GRADE_SYNC_SRC)/,$(RTL_FILES))
GRADE_SYNC_CONFIG := signoff/$(DESIGN_NAME)_160_sync.toml

.PHONY: grade-sync-source

# SOURCES
$(GRADE_SYNC_STAMP) $(GRADE_SYNC_DESIGN) &: $(GRADE_SYNC_PATCH) $(GRADE_SYNC_BENCH_PATCH) eco/design_copy.py \
    $(ECO_STAMP)
	rm -rf $(GRADE_SYNC_SRC)
	mkdir -p $(GRADE_SYNC_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(GRADE_SYNC_SRC)/
	patch -s -d $(GRADE_SYNC_SRC) -p1 < $(GRADE_SYNC_PATCH)
	patch -s -d $(GRADE_SYNC_SRC) -p1 < $(GRADE_SYNC_BENCH_PATCH)
	$(PYTHON) eco/design_copy.py --design $(GRADE_SYNC_SRC)/design.json --root $(GRADE_SYNC_SRC) \
	  --period $(GRADE_PERIOD) --sdc $(GRADE_FUNC_SDC) --out $(GRADE_SYNC_DESIGN)
	sha256sum $(GRADE_SYNC_PATCH) $(GRADE_SYNC_BENCH_PATCH) > $(GRADE_SYNC_STAMP)

grade-sync-source: $(GRADE_SYNC_STAMP)

# METAL STAGE
GRADE_SYNC_DIR := $(GRADE_SYNC_ROOT)/metal
GRADE_SYNC_DB := $(GRADE_SYNC_DIR)/$(DESIGN_NAME).odb
GRADE_SYNC_START_DB := $(GRADE_FLOW_DIR)/final/$(DESIGN_NAME).odb

$(GRADE_SYNC_DB) $(GRADE_SYNC_DIR)/metal.txt &: flow/metal_eco.tcl flow/checks.tcl eco/sram_pins.tcl \
    $(GRADE_SYNC_EDITS) $(GRADE_FLOW_DIR)/final/$(DESIGN_NAME).def
	@mkdir -p $(GRADE_SYNC_DIR)
	$(call SYNC_RUN,$(GRADE_SYNC_DIR),$(GRADE_SYNC_START_DB),$(GRADE_SYNC_EDITS)) > /dev/null \
	  || { grep "CHECK\|Error" $(GRADE_SYNC_DIR)/metal.log; exit 1; }
	@grep -v "^  " $(GRADE_SYNC_DIR)/metal.txt

# TIMING
GRADE_SYNC_TIMING_DIR := $(GRADE_SYNC_ROOT)/timing
GRADE_SYNC_TIMING = ECO_OUT_DIR=$(GRADE_SYNC_TIMING_DIR) ECO_TAG=after ECO_MODE=$(1) ECO_DB=$(GRADE_SYNC_DB) \
  ECO_EXTRACT=$(2) SHIFT_SDC="$(SHIFT_SDC)" $(PNR_RUN) -log $(GRADE_SYNC_TIMING_DIR)/timing_after_$(1).log \
  flow/eco_timing.tcl > /dev/null

$(GRADE_SYNC_TIMING_DIR)/timing_after_func.txt: flow/eco_timing.tcl flow/figures.tcl $(FUNC_SDC) $(GRADE_SYNC_DB)
	@mkdir -p $(GRADE_SYNC_TIMING_DIR)
	$(call GRADE_SYNC_TIMING,func,1)

$(GRADE_SYNC_TIMING_DIR)/timing_after_shift.txt: $(SHIFT_SDC) $(GRADE_SYNC_TIMING_DIR)/timing_after_func.txt
	$(call GRADE_SYNC_TIMING,shift,0)

# FINAL VIEWS
GRADE_SYNC_FINAL_DIR := $(GRADE_SYNC_ROOT)/final
GRADE_SYNC_FINAL_DB := $(GRADE_SYNC_FINAL_DIR)/$(DESIGN_NAME).odb
GRADE_SYNC_FINAL_DEF := $(GRADE_SYNC_FINAL_DIR)/$(DESIGN_NAME).def
GRADE_SYNC_FINAL_GDS := $(GRADE_SYNC_FINAL_DIR)/$(DESIGN_NAME).gds
GRADE_SYNC_FINAL_NETLIST := $(GRADE_SYNC_FINAL_DIR)/$(DESIGN_NAME).v
GRADE_SYNC_IMAGE := doc/images/routed_1_2.png

$(GRADE_SYNC_FINAL_DEF) $(GRADE_SYNC_FINAL_NETLIST) &: flow/final.tcl $(GRADE_SYNC_TIMING_DIR)/timing_after_shift.txt
	@mkdir -p $(GRADE_SYNC_FINAL_DIR)
	FINAL_OUT_DIR=$(GRADE_SYNC_FINAL_DIR) FINAL_SOURCE_DB=$(GRADE_SYNC_DB) \
	  $(PNR_RUN) -log $(GRADE_SYNC_FINAL_DIR)/final.log flow/final.tcl > /dev/null

$(GRADE_SYNC_FINAL_GDS): flow/gds_merge.py $(GRADE_SYNC_FINAL_DEF)
	$(KLAYOUT) -zz -rd def_file=$(GRADE_SYNC_FINAL_DEF) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out_file=$@ \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds_merge.py > $(GRADE_SYNC_FINAL_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(GRADE_SYNC_FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -2 $(GRADE_SYNC_FINAL_DIR)/gds_merge.log

$(GRADE_SYNC_IMAGE): $(GRADE_SYNC_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(GRADE_SYNC_FINAL_DEF) PLACED_IMAGE=$@ \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log $(GRADE_SYNC_FINAL_DIR)/picture.log flow/picture.tcl

.PHONY: grade-sync-layout grade-sync-layout-files

grade-sync-layout-files: $(GRADE_SYNC_FINAL_GDS) $(GRADE_SYNC_FINAL_NETLIST) $(GRADE_SYNC_IMAGE)
	@cat $(GRADE_SYNC_TIMING_DIR)/timing_after_func.txt $(GRADE_SYNC_TIMING_DIR)/timing_after_shift.txt \
	  | sed 's/^after /1.2   /'

# The grade is built first: its final database is the stage's input.
grade-sync-layout:
	$(MAKE) --no-print-directory grade-layout
	$(GRADE_MAKE) grade-sync-layout-files

# EQUIVALENCE
# The patched RTL against the layout's netlist, with scan held off, and
# release 1.1's RTL, which must differ from it.
.PHONY: grade-sync-equiv grade-sync-equiv-fails

grade-sync-equiv: $(GRADE_SYNC_STAMP) $(GRADE_SYNC_FINAL_NETLIST) $(EQUIV_SCRIPTS)
	$(EQUIV_RUN) --files "$(GRADE_SYNC_RTL_FILES)" --netlist $(GRADE_SYNC_FINAL_NETLIST) --scan \
	  --out $(GRADE_SYNC_ROOT)/equiv/rtl > $(GRADE_SYNC_ROOT)/equiv_rtl.log

grade-sync-equiv-fails: $(GRADE_SYNC_FINAL_NETLIST) $(EQUIV_SCRIPTS)
	! $(EQUIV_RUN) --files "$(ECO_RTL_FILES)" --netlist $(GRADE_SYNC_FINAL_NETLIST) --scan \
	  --out $(GRADE_SYNC_ROOT)/equiv/old_rtl > $(GRADE_SYNC_ROOT)/equiv_old_rtl.log
	@grep -m1 "Verdict: NOT-EQUIVALENT" $(GRADE_SYNC_ROOT)/equiv_old_rtl.log

# HAND-OFF VIEWS
# The grade's rules, pointed at release 1.2's layout. The LEF and the
# models are committed in views/release_1_2.
GRADE_SYNC_VIEW_VARIABLES = VIEWS_DIR=$(GRADE_SYNC_ROOT)/views VIEWS_SOURCE_DB=$(GRADE_SYNC_FINAL_DB) \
  VIEWS_SOURCE_DEF=$(GRADE_SYNC_FINAL_DEF) VIEWS_SOURCE_NETLIST=$(GRADE_SYNC_FINAL_NETLIST) \
  VIEWS_SOURCE_SLOW_SPEF=$(GRADE_SYNC_TIMING_DIR)/$(DESIGN_NAME)_after_slow.spef \
  VIEWS_SOURCE_FAST_SPEF=$(GRADE_SYNC_TIMING_DIR)/$(DESIGN_NAME)_after_fast.spef \
  VIEWS_COMMITTED=views/release_1_2 VIEW_CHECK_DIR=$(GRADE_SYNC_ROOT)/own/views SIGNOFF_CONFIG=$(GRADE_SYNC_CONFIG) \
  OWN_DEF=$(GRADE_SYNC_FINAL_DEF) OWN_GDS=$(GRADE_SYNC_FINAL_GDS) OWN_NETLIST=$(GRADE_SYNC_FINAL_NETLIST) \
  OWN_DIR=$(GRADE_SYNC_ROOT)/own CHECK_DIR=$(GRADE_SYNC_ROOT)/checks

.PHONY: grade-sync-views grade-sync-views-update grade-sync-signoff grade-sync-signoff-own

grade-sync-views: grade-sync-layout
	$(GRADE_MAKE) $(GRADE_SYNC_VIEW_VARIABLES) views

grade-sync-views-update: grade-sync-layout
	$(GRADE_MAKE) $(GRADE_SYNC_VIEW_VARIABLES) views-update

# SIGN-OFF
# The grade's configuration held to the grade's layout, then the grade's own
# checks with release 1.2's RTL and bench at the grade's period.
GRADE_SYNC_SIGNOFF_DIR ?= build/signoff_grade_sync

grade-sync-signoff: grade-sync-views $(GRADE_SYNC_STAMP)
	$(SIGNOFF) run $(GRADE_SYNC_CONFIG) $(SIGNOFF_ARGS) --out $(GRADE_SYNC_SIGNOFF_DIR)
	$(MAKE) --no-print-directory grade-sync-signoff-own

grade-sync-signoff-own: grade-sync-views $(GRADE_SYNC_STAMP)
	$(GRADE_MAKE) -k -j1 $(GRADE_SYNC_VIEW_VARIABLES) OWN_BENCH=$(GRADE_SYNC_SRC)/tb/$(DESIGN_NAME)_tb.sv \
	  RESET_X_RTL="$(GRADE_SYNC_RTL_FILES)" SIM_PERIOD_NS=$(GRADE_PERIOD) signoff-own
	$(MAKE) --no-print-directory grade-sync-equiv grade-sync-equiv-fails
-include release_1_2/bench.mk
