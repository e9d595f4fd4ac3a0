# CORE RESET AT THE SRAM PINS
# The rules list no layout file as a prerequisite, so that they never start
# a layout build.
RESET_EDGE_DIR := build/reset_edge
RESET_EDGE_STEP_PS := 10
RESET_EDGE_BAND_NS := 3.5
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
  --step-ps $(RESET_EDGE_STEP_PS) --band-ns $(RESET_EDGE_BAND_NS) --out $(RESET_EDGE_OUT)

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
# Release 1.6's edit list without one register's line, laid by the metal
# stage on release 1.5's final database. Without the slot register's line, a
# reset just before the edge that loads the pin registers clears the slot,
# which turns the address multiplexer to the lane address while the enable
# and write registers still load 1, so the new word lands in another word.
# Without the served flag's line, the flag clears ahead of table_request
# after a finished write, the slot's input pulses high and the slot is
# granted in reset, so the SRAM writes again at the third A_CLK edge. Release
# 1.5's own layout clears A_MEN and A_WEN inside their setup window before
# the write's A_CLK edge. Release 1.6 against a band of 0.5 ns takes the new
# value earlier than that before the grant edge.
RESET_EDGE_NO_SLOT := $(RESET_EDGE_DIR)/no_slot_layout
RESET_EDGE_NO_SERVED := $(RESET_EDGE_DIR)/no_served_layout
RESET_EDGE_NARROW := $(RESET_EDGE_DIR)/narrow_band

# $(call RESET_EDGE_WITHOUT,FOLDER,REGISTER)
define RESET_EDGE_WITHOUT
@mkdir -p $(1)/metal $(1)/timing $(1)/final
sed '/^ *release_clear {$(2)/d' eco/sram_pins.tcl > $(1)/sram_pins.tcl
sed -e '/^ *release_clear {$(2)/d' \
  -e 's|^source eco/sram_pins.tcl$$|source $(1)/sram_pins.tcl|' $(SYNC_EDITS) > $(1)/edits.tcl
@test $$(cat eco/sram_pins.tcl $(SYNC_EDITS) | grep -c '^ *release_clear {$(2)') -eq 1 \
  && grep -q "^source $(1)/sram_pins.tcl$$" $(1)/edits.tcl \
  || { echo "FAIL sync-reset-edge-fails: the line of $(2) is not found exactly once"; exit 1; }
$(call SYNC_RUN,$(1)/metal,$(SYNC_START_DB),$(1)/edits.tcl) > /dev/null \
  || { grep "CHECK\|Error" $(1)/metal/metal.log; exit 1; }
ECO_OUT_DIR=$(1)/timing ECO_TAG=after ECO_MODE=func ECO_DB=$(1)/metal/$(DESIGN_NAME).odb \
  ECO_EXTRACT=1 $(PNR_RUN) -log $(1)/timing/timing_after_func.log flow/eco_timing.tcl > /dev/null
FINAL_OUT_DIR=$(1)/final FINAL_SOURCE_DB=$(1)/metal/$(DESIGN_NAME).odb \
  $(PNR_RUN) -log $(1)/final/final.log flow/final.tcl > /dev/null
endef

sync-reset-edge-fails: flow/metal_eco.tcl flow/eco_timing.tcl flow/final.tcl eco/sram_pins.tcl $(SYNC_EDITS)
	@test -f $(SYNC_START_DB) || { echo "FAIL sync-reset-edge-fails: $(SYNC_START_DB) is missing"; exit 1; }
	$(call RESET_EDGE_WITHOUT,$(RESET_EDGE_NO_SLOT),u_cal_table.table_slot)
	! $(MAKE) --no-print-directory RESET_EDGE_LAYOUT=$(RESET_EDGE_NO_SLOT) RESET_EDGE_RELEASE=1.6-without-slot \
	  reset-edge > $(RESET_EDGE_DIR)/no_slot.log
	@grep -m1 "^FAULT write .*: word .. changed from" $(RESET_EDGE_DIR)/no_slot.log
	$(call RESET_EDGE_WITHOUT,$(RESET_EDGE_NO_SERVED),u_cal_table.served)
	! $(MAKE) --no-print-directory RESET_EDGE_LAYOUT=$(RESET_EDGE_NO_SERVED) RESET_EDGE_RELEASE=1.6-without-served \
	  reset-edge > $(RESET_EDGE_DIR)/no_served.log
	@grep -m1 "^LATE write .*: u_cal_table.u_memory.u_macro A_MEN" $(RESET_EDGE_DIR)/no_served.log
	@grep "^FAIL reset-edge 1.6-without-served slow: .* A_MEN high at the third" $(RESET_EDGE_DIR)/no_served.log
	! $(MAKE) --no-print-directory RESET_EDGE_LAYOUT=$(METAL_ROOT) RESET_EDGE_RELEASE=1.5 reset-edge \
	  > $(RESET_EDGE_DIR)/release_1_5.log
	@grep -m1 "^TIMING u_cal_table.u_memory.u_macro: A_\(MEN\|WEN\) falling" $(RESET_EDGE_DIR)/release_1_5.log
	! $(MAKE) --no-print-directory RESET_EDGE_LAYOUT=$(SYNC_ROOT) RESET_EDGE_RELEASE=1.6 RESET_EDGE_BAND_NS=0.5 \
	  RESET_EDGE_OUT=$(RESET_EDGE_NARROW) reset-edge > $(RESET_EDGE_NARROW).log
	@grep "^FAIL reset-edge 1.6 slow: .* more than 0.500 ns before the grant edge took the new value" \
	  $(RESET_EDGE_NARROW).log
