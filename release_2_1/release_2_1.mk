# RELEASE 2.1
# A sizing fix on release 2.0: the drivers of the scan_en and tie-high
# branches whose coupled glitch passes the noise margin of their receivers
# (run record R17) become size 4 on a copy of release 2.0's final database.
# Only those cells change master, and only they may move, to the nearest
# free sites; every net on them is routed again. The RTL, the bench and
# every connection are release 2.0's.
SIZED_ROOT := build/release_2_1
SIZED_EDITS := eco/release_2_1.tcl
SIZED_CONFIG := signoff/$(DESIGN_NAME)_sized.toml

# SIZE STAGE
SIZED_DIR := $(SIZED_ROOT)/size
SIZED_DB := $(SIZED_DIR)/$(DESIGN_NAME).odb

$(SIZED_DB) $(SIZED_DIR)/size.txt &: flow/size_eco.tcl flow/checks.tcl flow/figures.tcl $(SIZED_EDITS) \
    $(WIDE_HANDOFF_DEF)
	@mkdir -p $(SIZED_DIR)
	SIZE_DIR=$(SIZED_DIR) SIZE_START_DB=$(WIDE_HANDOFF_DB) SIZE_EDITS=$(SIZED_EDITS) \
	  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(SIZED_DIR)/size.log flow/size_eco.tcl > /dev/null \
	  || { grep "CHECK\|Error" $(SIZED_DIR)/size.log; exit 1; }
	@grep -v "^  " $(SIZED_DIR)/size.txt

# TIMING
# Both modes at both corners on the extracted wires; the parasitics serve
# the views.
SIZED_TIMING_DIR := $(SIZED_ROOT)/timing
SIZED_TIMING = ECO_OUT_DIR=$(SIZED_TIMING_DIR) ECO_TAG=after ECO_MODE=$(1) ECO_DB=$(SIZED_DB) ECO_EXTRACT=$(2) \
  SHIFT_SDC="$(SHIFT_SDC)" $(PNR_RUN) -log $(SIZED_TIMING_DIR)/timing_after_$(1).log flow/eco_timing.tcl > /dev/null

$(SIZED_TIMING_DIR)/timing_after_func.txt: flow/eco_timing.tcl flow/figures.tcl $(FUNC_SDC) $(SIZED_DB)
	@mkdir -p $(SIZED_TIMING_DIR)
	$(call SIZED_TIMING,func,1)

$(SIZED_TIMING_DIR)/timing_after_shift.txt: $(SHIFT_SDC) $(SIZED_TIMING_DIR)/timing_after_func.txt
	$(call SIZED_TIMING,shift,0)

# FINAL VIEWS
SIZED_FINAL_DIR := $(SIZED_ROOT)/final
SIZED_FINAL_DB := $(SIZED_FINAL_DIR)/$(DESIGN_NAME).odb
SIZED_FINAL_DEF := $(SIZED_FINAL_DIR)/$(DESIGN_NAME).def
SIZED_FINAL_GDS := $(SIZED_FINAL_DIR)/$(DESIGN_NAME).gds
SIZED_FINAL_NETLIST := $(SIZED_FINAL_DIR)/$(DESIGN_NAME).v
SIZED_IMAGE := doc/images/routed_2_1.png

$(SIZED_FINAL_DEF) $(SIZED_FINAL_NETLIST) &: flow/final.tcl $(SIZED_TIMING_DIR)/timing_after_shift.txt
	@mkdir -p $(SIZED_FINAL_DIR)
	FINAL_OUT_DIR=$(SIZED_FINAL_DIR) FINAL_SOURCE_DB=$(SIZED_DB) \
	  $(PNR_RUN) -log $(SIZED_FINAL_DIR)/final.log flow/final.tcl > /dev/null

$(SIZED_FINAL_GDS): flow/gds_merge.py $(SIZED_FINAL_DEF)
	$(KLAYOUT) -zz -rd def_file=$(SIZED_FINAL_DEF) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out_file=$@ \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds_merge.py > $(SIZED_FINAL_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(SIZED_FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -2 $(SIZED_FINAL_DIR)/gds_merge.log

$(SIZED_IMAGE): $(SIZED_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(SIZED_FINAL_DEF) PLACED_IMAGE=$@ \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log $(SIZED_FINAL_DIR)/picture.log flow/picture.tcl

.PHONY: sized-layout sized-layout-files

sized-layout-files: $(SIZED_FINAL_GDS) $(SIZED_FINAL_NETLIST) $(SIZED_IMAGE)
	@cat $(WIDE_ROOT)/timing/timing_after_func.txt $(WIDE_ROOT)/timing/timing_after_shift.txt | sed 's/^after /2.0   /'
	@cat $(SIZED_TIMING_DIR)/timing_after_func.txt $(SIZED_TIMING_DIR)/timing_after_shift.txt | sed 's/^after /2.1   /'

# Release 2.0 is built first: its final database is the stage's input. The
# stage runs with the derivative's SRAMs and libraries.
sized-layout:
	$(MAKE) --no-print-directory wide-layout
	$(WIDE_MAKE) sized-layout-files

# HAND-OFF VIEWS
# Release 2.0's rules, pointed at the sized layout. The LEF and the models
# are committed in views/release_2_1.
SIZED_OWN_DIR := $(SIZED_ROOT)/own
SIZED_DIE = $(shell awk '/^UNITS DISTANCE/ { units = $$4 } /^DIEAREA/ { print $$3 / units, $$4 / units, \
  $$7 / units, $$8 / units; exit }' $(SIZED_FINAL_DEF))
SIZED_VIEW_VARIABLES = VIEWS_DIR=$(SIZED_ROOT)/views VIEWS_SOURCE_DB=$(SIZED_FINAL_DB) \
  VIEWS_SOURCE_DEF=$(SIZED_FINAL_DEF) VIEWS_SOURCE_NETLIST=$(SIZED_FINAL_NETLIST) \
  VIEWS_SOURCE_SLOW_SPEF=$(SIZED_TIMING_DIR)/$(DESIGN_NAME)_after_slow.spef \
  VIEWS_SOURCE_FAST_SPEF=$(SIZED_TIMING_DIR)/$(DESIGN_NAME)_after_fast.spef \
  VIEW_MODES="func shift" VIEWS_MODEL_BOUNDS=1 VIEW_BOUNDS=1 VIEW_CHECK_DIR=$(SIZED_OWN_DIR)/views \
  VIEWS_COMMITTED=views/release_2_1 VIEWS_SUPPLY_OBSTRUCTION=TopMetal1 SIGNOFF_CONFIG=$(SIZED_CONFIG) \
  OWN_DEF=$(SIZED_FINAL_DEF) OWN_GDS=$(SIZED_FINAL_GDS) OWN_NETLIST=$(SIZED_FINAL_NETLIST) \
  OWN_DIR=$(SIZED_OWN_DIR) CHECK_DIR=$(SIZED_OWN_DIR)/checks DIE_AREA="$(SIZED_DIE)"

.PHONY: sized-views sized-views-update sized-signoff sized-signoff-own

sized-views: sized-layout
	$(WIDE_MAKE) $(SIZED_VIEW_VARIABLES) views

sized-views-update: sized-layout
	$(WIDE_MAKE) $(SIZED_VIEW_VARIABLES) views-update

# SIGN-OFF
# Release 2.0's configuration with the sizing fix held to release 2.0's
# layout, then the standard own checks with release 2.0's RTL and bench.
SIZED_SIGNOFF_DIR ?= build/signoff_sized

sized-signoff: sized-views
	$(SIGNOFF) run $(SIZED_CONFIG) $(SIGNOFF_ARGS) --out $(SIZED_SIGNOFF_DIR)
	$(MAKE) --no-print-directory sized-signoff-own

sized-signoff-own: sized-views
	$(WIDE_MAKE) -k -j1 $(SIZED_VIEW_VARIABLES) OWN_BENCH=$(WIDE_SRC)/tb/$(DESIGN_NAME)_tb.sv \
	  RESET_X_RTL="$(WIDE_RTL_FILES)" START_RESERVED_AREA=$(WIDE_SPARE_AREA) signoff-own

# FAILING RUNS
# Two bad edit lists, each run through the whole stage: one that names a
# cell by a master it does not have, which must stop before any change, and
# one that also shifts a cell outside the list by one site, onto fill, which
# the stage's cell check must catch after the route.
SIZED_FAULT_DIR := $(SIZED_ROOT)/faults
SIZED_FAULT_CELL := rebuffer9109
SIZED_FAULT_RUN = SIZE_DIR=$(SIZED_FAULT_DIR)/$(1) SIZE_START_DB=$(WIDE_HANDOFF_DB) \
  SIZE_EDITS=$(SIZED_FAULT_DIR)/$(1).tcl $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) \
  -log $(SIZED_FAULT_DIR)/$(1)/size.log flow/size_eco.tcl > /dev/null

.PHONY: sized-fails sized-fault-runs

sized-fails:
	$(WIDE_MAKE) sized-fault-runs

sized-fault-runs: flow/size_eco.tcl $(SIZED_EDITS)
	@mkdir -p $(SIZED_FAULT_DIR)/master $(SIZED_FAULT_DIR)/shifted
	sed '0,/^resize rebuffer1240 sg13g2_buf_1 /s//resize rebuffer1240 sg13g2_buf_2 /' $(SIZED_EDITS) \
	  > $(SIZED_FAULT_DIR)/master.tcl
	! $(call SIZED_FAULT_RUN,master)
	@grep -m1 "size fix: rebuffer1240 is sg13g2_buf_1, not sg13g2_buf_2" $(SIZED_FAULT_DIR)/master/size.log
	@test ! -e $(SIZED_FAULT_DIR)/master/$(DESIGN_NAME).odb
	cp $(SIZED_EDITS) $(SIZED_FAULT_DIR)/shifted.tcl
	printf 'set shifted [[ord::get_db_block] findInst %s]\n%s\n' $(SIZED_FAULT_CELL) \
	  '$$shifted setLocation [expr {[lindex [$$shifted getLocation] 0] + 480}] [lindex [$$shifted getLocation] 1]' \
	  >> $(SIZED_FAULT_DIR)/shifted.tcl
	! $(call SIZED_FAULT_RUN,shifted)
	@grep -m1 "CHECK cells: $(SIZED_FAULT_CELL) changed" $(SIZED_FAULT_DIR)/shifted/size.log
	@grep "^ERROR: size fix: 1 faults" $(SIZED_FAULT_DIR)/shifted/size.log
