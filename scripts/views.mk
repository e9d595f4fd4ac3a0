# HAND-OFF VIEW CHECKS
# Both read the views that make views builds in $(VIEWS_DIR).
PYTHON ?= python3
STA ?= sta
VIEW_CHECK_DIR := build/own/views

.PHONY: view-timing view-timing-fails view-pins view-pins-fails
OWN_CHECKS += view-timing view-timing-fails view-pins view-pins-fails

# MODELS AGAINST FLAT TIMING
# OpenSTA times the flat block with its SPEF and then the corner's model in
# a wrapper, under the functional constraints, one corner a session. Every
# port group's setup and hold slack must agree within the bound.
VIEW_TIMING_BOUND_PS ?= 10
view_timing = VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_MODEL=$(3) VIEW_OUT=$(4) \
  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SDC=$(FUNC_SDC) \
  VIEW_BOUND_PS=$(VIEW_TIMING_BOUND_PS) $(STA) -no_splash -threads 4 -exit scripts/view_timing.tcl

view-timing: scripts/view_timing.tcl $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_NETLIST)
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call view_timing,slow,$(SLOW_LIB_FILES),$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib,$(VIEW_CHECK_DIR)/slow) \
	  > $(VIEW_CHECK_DIR)/slow.log; slow=$$?; \
	$(call view_timing,fast,$(FAST_LIB_FILES),$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib,$(VIEW_CHECK_DIR)/fast) \
	  > $(VIEW_CHECK_DIR)/fast.log; fast=$$?; \
	grep -h -A20 "corner  " $(VIEW_CHECK_DIR)/slow.log $(VIEW_CHECK_DIR)/fast.log; \
	test $$slow -eq 0 -a $$fast -eq 0

# The fast model's pixel stream outputs are made 15 ps late. Setup and hold
# of that group must fail, and no other group.
LATE_DIR := $(VIEW_CHECK_DIR)/late_outputs
view-timing-fails: scripts/view_timing.tcl scripts/view_faults.py $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_NETLIST)
	@mkdir -p $(LATE_DIR)
	$(PYTHON) scripts/view_faults.py --view $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib --out $(LATE_DIR)/late.lib \
	  late-arcs --pins 'm_axis_*' --ns 0.015
	! $(call view_timing,fast,$(FAST_LIB_FILES),$(LATE_DIR)/late.lib,$(LATE_DIR)) > $(LATE_DIR)/check.log
	@grep "FAIL pixel stream out setup at fast" $(LATE_DIR)/check.log
	@grep "FAIL pixel stream out hold at fast" $(LATE_DIR)/check.log
	@test $$(grep -c FAIL $(LATE_DIR)/check.log) -eq 2

# PINS AGAINST THE RTL AND THE FLOORPLAN
VIEW_PINS = $(PYTHON) scripts/view_pins.py --design design.json --config signoff/$(DESIGN_NAME).toml \
  --die $(DIE_AREA) --max-routing-layer $(MAX_ROUTING_LAYER)

view-pins: scripts/view_pins.py $(VIEW_LEF) $(VIEW_LIBS)
	$(VIEW_PINS) --lef $(VIEW_LEF) --lib $(VIEW_LIBS)

# One pixel stream pin of the LEF moves to Metal2, under the obstruction
# there, and the slow model loses the top bit of haddr. Exactly these three
# items must fail.
MOVED_DIR := $(VIEW_CHECK_DIR)/moved_pins
view-pins-fails: scripts/view_pins.py scripts/view_faults.py $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p $(MOVED_DIR)
	$(PYTHON) scripts/view_faults.py --view $(VIEW_LEF) --out $(MOVED_DIR)/moved.lef \
	  pin-layer --pin m_axis_tlast --layer Metal2
	$(PYTHON) scripts/view_faults.py --view $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib --out $(MOVED_DIR)/narrow.lib \
	  drop-pin --pin 'haddr[11]'
	! $(VIEW_PINS) --lef $(MOVED_DIR)/moved.lef --lib $(MOVED_DIR)/narrow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib \
	  > $(MOVED_DIR)/check.log
	@grep "FAIL east pins" $(MOVED_DIR)/check.log
	@grep "FAIL obstructions" $(MOVED_DIR)/check.log
	@grep "FAIL $(MOVED_DIR)/narrow.lib against the RTL: haddr" $(MOVED_DIR)/check.log
	@test $$(grep -c FAIL $(MOVED_DIR)/check.log) -eq 3
