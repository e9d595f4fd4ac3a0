# CORE RESET AT THE SRAM PINS
# The rules list no layout file as a prerequisite, so that they never start
# a layout build.
RESET_EDGE_DIR := build/reset_edge
RESET_EDGE_STEP_PS := 10
RESET_EDGE_BENCH := tests/reset_edge/reset_edge_tb.sv

# One layout: make reset-edge RESET_EDGE_LAYOUT=FOLDER RESET_EDGE_RELEASE=NAME,
# where FOLDER holds final/ and timing/ as a release's folder does.
RESET_EDGE_LAYOUT ?=
RESET_EDGE_RELEASE ?=
RESET_EDGE_OUT ?= $(RESET_EDGE_DIR)/$(notdir $(RESET_EDGE_LAYOUT))
RESET_EDGE_DB = $(RESET_EDGE_LAYOUT)/final/$(DESIGN_NAME).odb
RESET_EDGE_NETLIST = $(RESET_EDGE_LAYOUT)/final/$(DESIGN_NAME).v
RESET_EDGE_SPEF = $(RESET_EDGE_LAYOUT)/timing/$(DESIGN_NAME)_after_$(1).spef
RESET_EDGE_RUN = $(PYTHON) tests/reset_edge/reset_edge.py --release $(RESET_EDGE_RELEASE) \
  --netlist $(RESET_EDGE_NETLIST) --clocks $(RESET_EDGE_OUT)/clock.txt --models $(SIM_MODELS) \
  --bench $(RESET_EDGE_BENCH) --run '$(SIM_GATE_SDF_RUN)' --report-columns $(SIM_TIMING_COLUMNS) \
  --step-ps $(RESET_EDGE_STEP_PS) --out $(RESET_EDGE_OUT)

.PHONY: reset-edge sync-reset-edge wide-sync-reset-edge grade-sync-reset-edge sync-reset-edge-fails

# Both corners run, even after the first fails: slow with the maximum
# delays, fast with the minimum ones. The clock period comes from the
# layout's own constraints, as the SDF session reads them.
reset-edge:
	@for file in $(RESET_EDGE_DB) $(RESET_EDGE_NETLIST) $(call RESET_EDGE_SPEF,slow) $(call RESET_EDGE_SPEF,fast); do \
	  test -f $$file || { echo "FAIL reset-edge $(RESET_EDGE_RELEASE): $$file is missing, build the layout first"; \
	  exit 1; }; \
	done
	@mkdir -p $(RESET_EDGE_OUT)
	SDF_OUT_DIR=$(RESET_EDGE_OUT) SDF_DB=$(RESET_EDGE_DB) SDF_SLOW_SPEF=$(call RESET_EDGE_SPEF,slow) \
	  SDF_FAST_SPEF=$(call RESET_EDGE_SPEF,fast) $(PNR_RUN) -log $(RESET_EDGE_OUT)/sdf.log flow/write_sdf.tcl \
	  > /dev/null || { tail -5 $(RESET_EDGE_OUT)/sdf.log; exit 1; }
	@failed=0; \
	$(RESET_EDGE_RUN) --corner slow --delays max --sdf $(RESET_EDGE_OUT)/$(DESIGN_NAME)_slow.sdf || failed=1; \
	$(RESET_EDGE_RUN) --corner fast --delays min --sdf $(RESET_EDGE_OUT)/$(DESIGN_NAME)_fast.sdf || failed=1; \
	test $$failed -eq 0

sync-reset-edge:
	$(MAKE) --no-print-directory RESET_EDGE_LAYOUT=$(SYNC_ROOT) RESET_EDGE_RELEASE=1.6 reset-edge

wide-sync-reset-edge:
	$(WIDE_MAKE) RESET_EDGE_LAYOUT=$(WIDE_SYNC_ROOT) RESET_EDGE_RELEASE=2.2 reset-edge

grade-sync-reset-edge:
	$(GRADE_MAKE) RESET_EDGE_LAYOUT=$(GRADE_SYNC_ROOT) RESET_EDGE_RELEASE=1.2 reset-edge

# FAILING RUNS
# Release 1.6's edit list without the slot register's line, laid by the
# metal stage on release 1.5's final database: a reset just before the edge
# that loads the pin registers clears the slot, which turns the address
# multiplexer to the lane address while the enable and write registers still
# load 1, so the new word lands in another word. Release 1.5's own layout
# clears A_MEN and A_WEN inside their setup window before the write's
# A_CLK edge.
RESET_EDGE_NO_SLOT := $(RESET_EDGE_DIR)/no_slot_layout

sync-reset-edge-fails: flow/metal_eco.tcl flow/eco_timing.tcl flow/final.tcl eco/sram_pins.tcl $(SYNC_EDITS)
	@test -f $(SYNC_START_DB) || { echo "FAIL sync-reset-edge-fails: $(SYNC_START_DB) is missing"; exit 1; }
	@mkdir -p $(RESET_EDGE_NO_SLOT)/metal $(RESET_EDGE_NO_SLOT)/timing $(RESET_EDGE_NO_SLOT)/final
	sed '/^ *release_clear {u_cal_table.table_slot/d' eco/sram_pins.tcl > $(RESET_EDGE_NO_SLOT)/sram_pins.tcl
	sed -e '/^ *release_clear {u_cal_table.table_slot/d' \
	  -e 's|^source eco/sram_pins.tcl$$|source $(RESET_EDGE_NO_SLOT)/sram_pins.tcl|' $(SYNC_EDITS) > $(RESET_EDGE_NO_SLOT)/edits.tcl
	@test $$(cat eco/sram_pins.tcl $(SYNC_EDITS) | grep -c '^ *release_clear {u_cal_table.table_slot') -eq 1 \
	  && grep -q "^source $(RESET_EDGE_NO_SLOT)/sram_pins.tcl$$" $(RESET_EDGE_NO_SLOT)/edits.tcl \
	  || { echo "FAIL sync-reset-edge-fails: the slot register's line is not found exactly once"; exit 1; }
	$(call SYNC_RUN,$(RESET_EDGE_NO_SLOT)/metal,$(SYNC_START_DB),$(RESET_EDGE_NO_SLOT)/edits.tcl) > /dev/null \
	  || { grep "CHECK\|Error" $(RESET_EDGE_NO_SLOT)/metal/metal.log; exit 1; }
	ECO_OUT_DIR=$(RESET_EDGE_NO_SLOT)/timing ECO_TAG=after ECO_MODE=func ECO_DB=$(RESET_EDGE_NO_SLOT)/metal/$(DESIGN_NAME).odb \
	  ECO_EXTRACT=1 $(PNR_RUN) -log $(RESET_EDGE_NO_SLOT)/timing/timing_after_func.log flow/eco_timing.tcl > /dev/null
	FINAL_OUT_DIR=$(RESET_EDGE_NO_SLOT)/final FINAL_SOURCE_DB=$(RESET_EDGE_NO_SLOT)/metal/$(DESIGN_NAME).odb \
	  $(PNR_RUN) -log $(RESET_EDGE_NO_SLOT)/final/final.log flow/final.tcl > /dev/null
	! $(MAKE) --no-print-directory RESET_EDGE_LAYOUT=$(RESET_EDGE_NO_SLOT) RESET_EDGE_RELEASE=1.6-without-slot \
	  reset-edge > $(RESET_EDGE_DIR)/no_slot.log
	@grep -m1 "^FAULT write .*: word .. changed from" $(RESET_EDGE_DIR)/no_slot.log
	! $(MAKE) --no-print-directory RESET_EDGE_LAYOUT=$(METAL_ROOT) RESET_EDGE_RELEASE=1.5 reset-edge \
	  > $(RESET_EDGE_DIR)/release_1_5.log
	@grep -m1 "^TIMING u_cal_table.u_memory.u_macro: A_\(MEN\|WEN\) falling" $(RESET_EDGE_DIR)/release_1_5.log
