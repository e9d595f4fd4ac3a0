# RELEASE 2.2
# Release 2.1 with release 1.6's change: the enable and write registers of
# the eight SRAMs lose their asynchronous clear, by a metal-only change on a
# copy of release 2.1's final database with release 1.6's edit commands. The
# RTL is release 2.0's with eco/release_1_6.patch, the bench release 2.0's
# with eco/release_2_2_bench.patch.
WIDE_SYNC_ROOT := build/release_2_2
WIDE_SYNC_BENCH_PATCH := eco/release_2_2_bench.patch
WIDE_SYNC_EDITS := eco/release_2_2.tcl
WIDE_SYNC_SRC := $(WIDE_SYNC_ROOT)/src
WIDE_SYNC_STAMP := $(WIDE_SYNC_SRC)/applied.txt
WIDE_SYNC_DESIGN := $(WIDE_SYNC_ROOT)/design.json
WIDE_SYNC_CONFIG := signoff/$(DESIGN_NAME)_wide_sync.toml
WIDE_SYNC_RTL_FILES = $(subst $(WIDE_SRC)/,$(WIDE_SYNC_SRC)/,$(WIDE_RTL_FILES))

.PHONY: wide-sync-source

# SOURCES
$(WIDE_SYNC_STAMP) $(WIDE_SYNC_DESIGN) &: $(SYNC_PATCH) $(WIDE_SYNC_BENCH_PATCH) eco/design_copy.py $(WIDE_STAMP)
	rm -rf $(WIDE_SYNC_SRC)
	mkdir -p $(WIDE_SYNC_SRC)
	cp -r $(WIDE_SRC)/rtl $(WIDE_SRC)/tb $(WIDE_SRC)/design.json $(WIDE_SYNC_SRC)/
	patch -s -d $(WIDE_SYNC_SRC) -p1 < $(SYNC_PATCH)
	patch -s -d $(WIDE_SYNC_SRC) -p1 < $(WIDE_SYNC_BENCH_PATCH)
	$(PYTHON) eco/design_copy.py --design $(WIDE_SYNC_SRC)/design.json --root $(WIDE_SYNC_SRC) --out $(WIDE_SYNC_DESIGN)
	sha256sum $(SYNC_PATCH) $(WIDE_SYNC_BENCH_PATCH) > $(WIDE_SYNC_STAMP)

wide-sync-source: $(WIDE_SYNC_STAMP)

# METAL STAGE
WIDE_SYNC_DIR := $(WIDE_SYNC_ROOT)/metal
WIDE_SYNC_DB := $(WIDE_SYNC_DIR)/$(DESIGN_NAME).odb

$(WIDE_SYNC_DB) $(WIDE_SYNC_DIR)/metal.txt &: flow/metal_eco.tcl flow/checks.tcl eco/sram_pins.tcl $(WIDE_SYNC_EDITS) \
    $(SIZED_FINAL_DEF)
	@mkdir -p $(WIDE_SYNC_DIR)
	$(call SYNC_RUN,$(WIDE_SYNC_DIR),$(SIZED_FINAL_DB),$(WIDE_SYNC_EDITS)) > /dev/null \
	  || { grep "CHECK\|Error" $(WIDE_SYNC_DIR)/metal.log; exit 1; }
	@grep -v "^  " $(WIDE_SYNC_DIR)/metal.txt

# TIMING
WIDE_SYNC_TIMING_DIR := $(WIDE_SYNC_ROOT)/timing
WIDE_SYNC_TIMING = ECO_OUT_DIR=$(WIDE_SYNC_TIMING_DIR) ECO_TAG=after ECO_MODE=$(1) ECO_DB=$(WIDE_SYNC_DB) \
  ECO_EXTRACT=$(2) SHIFT_SDC="$(SHIFT_SDC)" $(PNR_RUN) -log $(WIDE_SYNC_TIMING_DIR)/timing_after_$(1).log \
  flow/eco_timing.tcl > /dev/null

$(WIDE_SYNC_TIMING_DIR)/timing_after_func.txt: flow/eco_timing.tcl flow/figures.tcl $(FUNC_SDC) $(WIDE_SYNC_DB)
	@mkdir -p $(WIDE_SYNC_TIMING_DIR)
	$(call WIDE_SYNC_TIMING,func,1)

$(WIDE_SYNC_TIMING_DIR)/timing_after_shift.txt: $(SHIFT_SDC) $(WIDE_SYNC_TIMING_DIR)/timing_after_func.txt
	$(call WIDE_SYNC_TIMING,shift,0)

# FINAL VIEWS
WIDE_SYNC_FINAL_DIR := $(WIDE_SYNC_ROOT)/final
WIDE_SYNC_FINAL_DB := $(WIDE_SYNC_FINAL_DIR)/$(DESIGN_NAME).odb
WIDE_SYNC_FINAL_DEF := $(WIDE_SYNC_FINAL_DIR)/$(DESIGN_NAME).def
WIDE_SYNC_FINAL_GDS := $(WIDE_SYNC_FINAL_DIR)/$(DESIGN_NAME).gds
WIDE_SYNC_FINAL_NETLIST := $(WIDE_SYNC_FINAL_DIR)/$(DESIGN_NAME).v
WIDE_SYNC_IMAGE := doc/images/routed_2_2.png

$(WIDE_SYNC_FINAL_DEF) $(WIDE_SYNC_FINAL_NETLIST) &: flow/final.tcl $(WIDE_SYNC_TIMING_DIR)/timing_after_shift.txt
	@mkdir -p $(WIDE_SYNC_FINAL_DIR)
	FINAL_OUT_DIR=$(WIDE_SYNC_FINAL_DIR) FINAL_SOURCE_DB=$(WIDE_SYNC_DB) \
	  $(PNR_RUN) -log $(WIDE_SYNC_FINAL_DIR)/final.log flow/final.tcl > /dev/null

$(WIDE_SYNC_FINAL_GDS): flow/gds_merge.py $(WIDE_SYNC_FINAL_DEF)
	$(KLAYOUT) -zz -rd def_file=$(WIDE_SYNC_FINAL_DEF) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out_file=$@ \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds_merge.py > $(WIDE_SYNC_FINAL_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(WIDE_SYNC_FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -2 $(WIDE_SYNC_FINAL_DIR)/gds_merge.log

$(WIDE_SYNC_IMAGE): $(WIDE_SYNC_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(WIDE_SYNC_FINAL_DEF) PLACED_IMAGE=$@ \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log $(WIDE_SYNC_FINAL_DIR)/picture.log flow/picture.tcl

.PHONY: wide-sync-layout wide-sync-layout-files

wide-sync-layout-files: $(WIDE_SYNC_FINAL_GDS) $(WIDE_SYNC_FINAL_NETLIST) $(WIDE_SYNC_IMAGE)
	@cat $(SIZED_TIMING_DIR)/timing_after_func.txt $(SIZED_TIMING_DIR)/timing_after_shift.txt | sed 's/^after /2.1   /'
	@cat $(WIDE_SYNC_TIMING_DIR)/timing_after_func.txt $(WIDE_SYNC_TIMING_DIR)/timing_after_shift.txt \
	  | sed 's/^after /2.2   /'

# Release 2.1 is built first: its final database is the stage's input. The
# stage runs with the derivative's SRAMs and libraries.
wide-sync-layout:
	$(MAKE) --no-print-directory sized-layout
	$(WIDE_MAKE) wide-sync-layout-files

# EQUIVALENCE
# The patched RTL against the layout's netlist, with scan held off, and
# release 2.0's RTL, which must differ from it.
.PHONY: wide-sync-equiv wide-sync-equiv-fails

wide-sync-equiv: $(WIDE_SYNC_STAMP)
	$(WIDE_MAKE) wide-sync-equiv-run

wide-sync-equiv-fails: $(WIDE_SYNC_STAMP)
	$(WIDE_MAKE) wide-sync-equiv-fails-run

.PHONY: wide-sync-equiv-run wide-sync-equiv-fails-run

wide-sync-equiv-run: $(WIDE_SYNC_FINAL_NETLIST) $(EQUIV_SCRIPTS)
	$(EQUIV_RUN) --files "$(WIDE_SYNC_RTL_FILES)" --netlist $(WIDE_SYNC_FINAL_NETLIST) --scan \
	  --out $(WIDE_SYNC_ROOT)/equiv/rtl > $(WIDE_SYNC_ROOT)/equiv_rtl.log

wide-sync-equiv-fails-run: $(WIDE_SYNC_FINAL_NETLIST) $(EQUIV_SCRIPTS)
	! $(EQUIV_RUN) --files "$(WIDE_RTL_FILES)" --netlist $(WIDE_SYNC_FINAL_NETLIST) --scan \
	  --out $(WIDE_SYNC_ROOT)/equiv/old_rtl > $(WIDE_SYNC_ROOT)/equiv_old_rtl.log
	@grep -m1 "Verdict: NOT-EQUIVALENT" $(WIDE_SYNC_ROOT)/equiv_old_rtl.log

# HAND-OFF VIEWS
# Release 2.1's rules, pointed at release 2.2's layout. The LEF and the
# models are committed in views/release_2_2.
WIDE_SYNC_OWN_DIR := $(WIDE_SYNC_ROOT)/own
WIDE_SYNC_DIE = $(shell awk '/^UNITS DISTANCE/ { units = $$4 } /^DIEAREA/ { print $$3 / units, $$4 / units, \
  $$7 / units, $$8 / units; exit }' $(WIDE_SYNC_FINAL_DEF))
WIDE_SYNC_VIEW_VARIABLES = VIEWS_DIR=$(WIDE_SYNC_ROOT)/views VIEWS_SOURCE_DB=$(WIDE_SYNC_FINAL_DB) \
  VIEWS_SOURCE_DEF=$(WIDE_SYNC_FINAL_DEF) VIEWS_SOURCE_NETLIST=$(WIDE_SYNC_FINAL_NETLIST) \
  VIEWS_SOURCE_SLOW_SPEF=$(WIDE_SYNC_TIMING_DIR)/$(DESIGN_NAME)_after_slow.spef \
  VIEWS_SOURCE_FAST_SPEF=$(WIDE_SYNC_TIMING_DIR)/$(DESIGN_NAME)_after_fast.spef \
  VIEW_MODES="func shift" VIEWS_MODEL_BOUNDS=1 VIEW_BOUNDS=1 VIEW_CHECK_DIR=$(WIDE_SYNC_OWN_DIR)/views \
  VIEWS_COMMITTED=views/release_2_2 VIEWS_SUPPLY_OBSTRUCTION=TopMetal1 SIGNOFF_CONFIG=$(WIDE_SYNC_CONFIG) \
  OWN_DEF=$(WIDE_SYNC_FINAL_DEF) OWN_GDS=$(WIDE_SYNC_FINAL_GDS) OWN_NETLIST=$(WIDE_SYNC_FINAL_NETLIST) \
  OWN_DIR=$(WIDE_SYNC_OWN_DIR) CHECK_DIR=$(WIDE_SYNC_OWN_DIR)/checks DIE_AREA="$(WIDE_SYNC_DIE)"

.PHONY: wide-sync-views wide-sync-views-update wide-sync-signoff wide-sync-signoff-own

wide-sync-views: wide-sync-layout
	$(WIDE_MAKE) $(WIDE_SYNC_VIEW_VARIABLES) views

wide-sync-views-update: wide-sync-layout
	$(WIDE_MAKE) $(WIDE_SYNC_VIEW_VARIABLES) views-update

# SIGN-OFF
# Release 2.1's configuration held to release 2.1's layout, then the
# standard own checks with release 2.2's RTL and bench.
WIDE_SYNC_SIGNOFF_DIR ?= build/signoff_wide_sync

wide-sync-signoff: wide-sync-views $(WIDE_SYNC_STAMP)
	$(SIGNOFF) run $(WIDE_SYNC_CONFIG) $(SIGNOFF_ARGS) --out $(WIDE_SYNC_SIGNOFF_DIR)
	$(MAKE) --no-print-directory wide-sync-signoff-own

wide-sync-signoff-own: wide-sync-views $(WIDE_SYNC_STAMP)
	$(WIDE_MAKE) -k -j1 $(WIDE_SYNC_VIEW_VARIABLES) OWN_BENCH=$(WIDE_SYNC_SRC)/tb/$(DESIGN_NAME)_tb.sv \
	  RESET_X_RTL="$(WIDE_SYNC_RTL_FILES)" START_RESERVED_AREA=$(WIDE_SPARE_AREA) signoff-own
	$(MAKE) --no-print-directory wide-sync-equiv wide-sync-equiv-fails

-include release_2_2/bench.mk
