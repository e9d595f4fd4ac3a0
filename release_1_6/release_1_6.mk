# RELEASE 1.6
# A metal-only change on release 1.5: the enable and write registers of the
# eight SRAMs lose their asynchronous clear, so that a core reset never
# moves those pins between two SRAM clock edges. Each register's RESET_B
# moves from its unit's reset tree to a tie-high net beside it, on a copy of
# release 1.5's final database. Every cell, fill included, keeps its master
# and place. The RTL change is eco/release_1_6.patch and the bench change
# eco/release_1_6_bench.patch, both applied to a copy of release 1.5's
# sources.
SYNC_ROOT := build/release_1_6
SYNC_PATCH := eco/release_1_6.patch
SYNC_BENCH_PATCH := eco/release_1_6_bench.patch
SYNC_EDITS := eco/release_1_6.tcl
SYNC_SRC := $(SYNC_ROOT)/src
SYNC_STAMP := $(SYNC_SRC)/applied.txt
SYNC_DESIGN := $(SYNC_ROOT)/design.json
SYNC_RTL_FILES := $(addprefix $(SYNC_SRC)/,$(RTL_FILES))
SYNC_CONFIG := signoff/$(DESIGN_NAME)_sync.toml

.PHONY: sync-source sync-bench

# SOURCES
$(SYNC_STAMP) $(SYNC_DESIGN) &: $(SYNC_PATCH) $(SYNC_BENCH_PATCH) eco/design_copy.py $(METAL_STAMP)
	rm -rf $(SYNC_SRC)
	mkdir -p $(SYNC_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/design.json $(SYNC_SRC)/
	patch -s -d $(SYNC_SRC) -p1 < $(SYNC_PATCH)
	patch -s -d $(SYNC_SRC) -p1 < $(SYNC_BENCH_PATCH)
	$(PYTHON) eco/design_copy.py --design $(SYNC_SRC)/design.json --root $(SYNC_SRC) --out $(SYNC_DESIGN)
	sha256sum $(SYNC_PATCH) $(SYNC_BENCH_PATCH) > $(SYNC_STAMP)

sync-source: $(SYNC_STAMP)

sync-bench: $(SYNC_STAMP)
	$(SIGNOFF) run $(SYNC_CONFIG) --only $(BENCH_CHECKS) --out build/signoff_sync_bench

# SYNTHESIS
# Release 1.6's RTL gets release 1.3's synthesis; make sync-equiv compares
# the metal fix with this netlist register by register.
SYNC_NETLIST := $(SYNC_ROOT)/synth/$(DESIGN_NAME).v

$(SYNC_NETLIST): SYNTH_DIR = $(SYNC_ROOT)/synth
$(SYNC_NETLIST): RTL_FILES = $(SYNC_RTL_FILES)
$(SYNC_NETLIST): $(SYNC_STAMP) $(FUNC_SDC) $(SYNTH_SCRIPTS)
	@mkdir -p $(SYNC_ROOT)/synth
	@rm -f $@
	$(SYNTH_RUN)

# METAL STAGE
# release 1.5's metal stage script, started from release 1.5's final
# database
SYNC_DIR := $(SYNC_ROOT)/metal
SYNC_DB := $(SYNC_DIR)/$(DESIGN_NAME).odb
SYNC_START_DB := $(METAL_FINAL_DIR)/$(DESIGN_NAME).odb
SYNC_RUN = METAL_DIR=$(1) METAL_MAX_FANOUT=8 METAL_START_DB=$(2) METAL_EDITS=$(3) \
  $(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(1)/metal.log flow/metal_eco.tcl

$(SYNC_DB) $(SYNC_DIR)/metal.txt &: flow/metal_eco.tcl flow/checks.tcl eco/sram_pins.tcl $(SYNC_EDITS) \
    $(METAL_FINAL_DEF)
	@mkdir -p $(SYNC_DIR)
	$(call SYNC_RUN,$(SYNC_DIR),$(SYNC_START_DB),$(SYNC_EDITS)) > /dev/null \
	  || { grep "CHECK\|Error" $(SYNC_DIR)/metal.log; exit 1; }
	@grep -v "^  " $(SYNC_DIR)/metal.txt

# TIMING
SYNC_TIMING_DIR := $(SYNC_ROOT)/timing
SYNC_TIMING = ECO_OUT_DIR=$(SYNC_TIMING_DIR) ECO_TAG=after ECO_MODE=$(1) ECO_DB=$(SYNC_DB) ECO_EXTRACT=$(2) \
  SHIFT_SDC="$(SHIFT_SDC)" $(PNR_RUN) -log $(SYNC_TIMING_DIR)/timing_after_$(1).log flow/eco_timing.tcl > /dev/null

$(SYNC_TIMING_DIR)/timing_after_func.txt: flow/eco_timing.tcl flow/figures.tcl $(FUNC_SDC) $(SYNC_DB)
	@mkdir -p $(SYNC_TIMING_DIR)
	$(call SYNC_TIMING,func,1)

$(SYNC_TIMING_DIR)/timing_after_shift.txt: $(SHIFT_SDC) $(SYNC_TIMING_DIR)/timing_after_func.txt
	$(call SYNC_TIMING,shift,0)

# FINAL VIEWS
SYNC_FINAL_DIR := $(SYNC_ROOT)/final
SYNC_FINAL_DEF := $(SYNC_FINAL_DIR)/$(DESIGN_NAME).def
SYNC_FINAL_GDS := $(SYNC_FINAL_DIR)/$(DESIGN_NAME).gds
SYNC_FINAL_NETLIST := $(SYNC_FINAL_DIR)/$(DESIGN_NAME).v
SYNC_IMAGE := doc/images/routed_1_6.png

$(SYNC_FINAL_DEF) $(SYNC_FINAL_NETLIST) &: flow/final.tcl $(SYNC_TIMING_DIR)/timing_after_shift.txt
	@mkdir -p $(SYNC_FINAL_DIR)
	FINAL_OUT_DIR=$(SYNC_FINAL_DIR) FINAL_SOURCE_DB=$(SYNC_DB) \
	  $(PNR_RUN) -log $(SYNC_FINAL_DIR)/final.log flow/final.tcl > /dev/null

$(SYNC_FINAL_GDS): flow/gds_merge.py $(SYNC_FINAL_DEF)
	$(KLAYOUT) -zz -rd def_file=$(SYNC_FINAL_DEF) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out_file=$@ \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds_merge.py > $(SYNC_FINAL_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(SYNC_FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -2 $(SYNC_FINAL_DIR)/gds_merge.log

$(SYNC_IMAGE): $(SYNC_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(SYNC_FINAL_DEF) PLACED_IMAGE=$@ \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log $(SYNC_FINAL_DIR)/picture.log flow/picture.tcl

.PHONY: sync-layout sync-layout-files

sync-layout-files: $(SYNC_NETLIST) $(SYNC_FINAL_GDS) $(SYNC_FINAL_NETLIST) $(SYNC_IMAGE)
	@cat $(METAL_TIMING_DIR)/timing_after_func.txt $(METAL_TIMING_DIR)/timing_after_shift.txt | sed 's/^after /1.5   /'
	@cat $(SYNC_TIMING_DIR)/timing_after_func.txt $(SYNC_TIMING_DIR)/timing_after_shift.txt | sed 's/^after /1.6   /'

# Release 1.5 is built first: its final database is the stage's input.
sync-layout:
	$(MAKE) --no-print-directory metal-layout
	$(MAKE) --no-print-directory sync-layout-files

# EQUIVALENCE
# The patched RTL against the layout's netlist in full, and synthesis of the
# patched RTL against it register by register, both with scan held off.
# Release 1.5's RTL must differ from the layout.
.PHONY: sync-equiv sync-equiv-fails

sync-equiv: $(SYNC_NETLIST) $(SYNC_FINAL_NETLIST) $(EQUIV_SCRIPTS)
	$(EQUIV_RUN) --files "$(SYNC_RTL_FILES)" --netlist $(SYNC_FINAL_NETLIST) --scan \
	  --out $(SYNC_ROOT)/equiv/rtl > $(SYNC_ROOT)/equiv_rtl.log
	$(EQUIV_RUN) --files "$(SYNC_RTL_FILES)" --golden $(SYNC_NETLIST) --netlist $(SYNC_FINAL_NETLIST) --scan \
	  --out $(SYNC_ROOT)/equiv/synth > $(SYNC_ROOT)/equiv_synth.log

sync-equiv-fails: $(SYNC_FINAL_NETLIST) $(EQUIV_SCRIPTS)
	! $(EQUIV_RUN) --files "$(METAL_RTL_FILES)" --netlist $(SYNC_FINAL_NETLIST) --scan \
	  --out $(SYNC_ROOT)/equiv/old_rtl > $(SYNC_ROOT)/equiv_old_rtl.log
	@grep -m1 "Verdict: NOT-EQUIVALENT" $(SYNC_ROOT)/equiv_old_rtl.log

# HAND-OFF VIEWS
# Release 1.5's rules, pointed at release 1.6's layout. The scan chains are
# release 1.5's.
SYNC_VARIABLES = VIEWS_DIR=$(SYNC_ROOT)/views VIEWS_SOURCE_DB=$(SYNC_FINAL_DIR)/$(DESIGN_NAME).odb \
  VIEWS_SOURCE_DEF=$(SYNC_FINAL_DEF) VIEWS_SOURCE_NETLIST=$(SYNC_FINAL_NETLIST) \
  VIEWS_SOURCE_SLOW_SPEF=$(SYNC_TIMING_DIR)/$(DESIGN_NAME)_after_slow.spef \
  VIEWS_SOURCE_FAST_SPEF=$(SYNC_TIMING_DIR)/$(DESIGN_NAME)_after_fast.spef \
  VIEWS_COMMITTED=views/release_1_6 VIEW_CHECK_DIR=$(SYNC_ROOT)/own/views \
  OWN_DEF=$(SYNC_FINAL_DEF) OWN_GDS=$(SYNC_FINAL_GDS) OWN_NETLIST=$(SYNC_FINAL_NETLIST) \
  OWN_DIR=$(SYNC_ROOT)/own CHECK_DIR=$(SYNC_ROOT)/checks CHECK_CHAINS=$(METAL_CHAINS)

.PHONY: sync-views sync-views-update sync-signoff sync-signoff-own sync-run-%

sync-views: sync-layout
	$(LOW_POWER_MAKE) $(SYNC_VARIABLES) views

sync-views-update: sync-layout
	$(LOW_POWER_MAKE) $(SYNC_VARIABLES) views-update

# SIGN-OFF
# Release 1.5's own checks on release 1.6, with the patched bench and
# release 1.5's idle bound, since no clock pin changes.
SYNC_SIGNOFF_DIR ?= build/signoff_sync

sync-signoff: sync-views $(METAL_CHAINS)
	$(SIGNOFF) run $(SYNC_CONFIG) $(SIGNOFF_ARGS) --out $(SYNC_SIGNOFF_DIR)
	$(MAKE) --no-print-directory sync-signoff-own

sync-signoff-own: sync-views $(METAL_CHAINS)
	$(LOW_POWER_MAKE) -k -j1 $(SYNC_VARIABLES) OWN_BENCH=$(SYNC_SRC)/tb/$(DESIGN_NAME)_tb.sv \
	  RESET_X_RTL="$(SYNC_RTL_FILES)" START_UTIL_CHECKS=start-util-report \
	  IDLE_MAXIMUM_MW=$(METAL_IDLE_MAXIMUM_MW) signoff-own
	$(MAKE) --no-print-directory sync-equiv sync-equiv-fails sync-stage-fails

# Any target of the standard rules, built for release 1.6: make sync-run-TARGET
sync-run-%:
	$(LOW_POWER_MAKE) $(SYNC_VARIABLES) $*

# METAL STAGE FAULTS
# The edit commands must stop on a register whose clear is already gone, as
# it is on release 1.6's own layout, on a unit with no tie-high net to offer,
# and on a register and a clock gate whose nets carry different signals.
SYNC_FAULTS := $(SYNC_ROOT)/faults

.PHONY: sync-stage-fails

sync-stage-fails: flow/metal_eco.tcl eco/sram_pins.tcl $(SYNC_EDITS) $(SYNC_DB)
	@mkdir -p $(SYNC_FAULTS)/again $(SYNC_FAULTS)/tie $(SYNC_FAULTS)/gate
	! $(call SYNC_RUN,$(SYNC_FAULTS)/again,$(SYNC_DB),$(SYNC_EDITS)) > /dev/null
	@grep -m1 "metal fix: u_cal_table.table_slot\$$_DFF_PP0_ has no reset on RESET_B" $(SYNC_FAULTS)/again/metal.log
	printf 'source eco/sram_pins.tcl\nset ::noisy_ties {}\nrelease_clear %s u_core_registers.xfer_ack\n' \
	  '{u_cal_table.memory_enable$$_DFF_PP0_}' > $(SYNC_FAULTS)/tie/edits.tcl
	! $(call SYNC_RUN,$(SYNC_FAULTS)/tie,$(SYNC_START_DB),$(SYNC_FAULTS)/tie/edits.tcl) > /dev/null
	@grep -m1 "metal fix: no tie-high net with room near u_cal_table.memory_enable" $(SYNC_FAULTS)/tie/metal.log
	printf 'source eco/sram_pins.tcl\nset ::noisy_ties {}\nshare_gate_net %s u_cal_table.u_pin_gate.u_cell\n' \
	  '{u_cal_table.memory_write$$_DFF_PP0_}' > $(SYNC_FAULTS)/gate/edits.tcl
	! $(call SYNC_RUN,$(SYNC_FAULTS)/gate,$(SYNC_START_DB),$(SYNC_FAULTS)/gate/edits.tcl) > /dev/null
	@grep -m1 "metal fix: u_cal_table.memory_write.* carry different signals" $(SYNC_FAULTS)/gate/metal.log

-include release_1_6/bench.mk
