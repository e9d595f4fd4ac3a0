# HAND-OFF VIEW CHECKS
# Both read the views that make views builds in $(VIEWS_DIR). A later
# layout's views are checked with VIEWS_DIR set to their folder and
# VIEW_CHECK_DIR to a folder of its own.
PYTHON ?= python3
STA ?= sta
VIEW_CHECK_DIR ?= build/own/views

.PHONY: view-timing view-timing-fails view-pins view-pins-fails view-sdc view-sdc-fails
OWN_CHECKS += view-timing view-timing-fails view-pins view-pins-fails view-sdc view-sdc-fails

# MODELS AGAINST FLAT TIMING
# OpenSTA times the flat block with its SPEF and then the model in a
# wrapper, under the same constraints, one mode at one corner a session.
# Every port group's setup and hold slack must agree within the bound.
VIEW_TIMING_BOUND_PS ?= 10
# VIEW_BOUNDS=1 adds groups for rst_core_n and, in functional mode, for each
# scan port, whose bounds only models written with VIEWS_MODEL_BOUNDS=1 carry.
VIEW_BOUNDS ?= 0
view_model = $(VIEWS_DIR)/$(DESIGN_NAME)_$(if $(filter shift,$(1)),shift_)$(2).lib
view_timing = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_MODEL=$(3) VIEW_OUT=$(4) \
  VIEW_LIBS="$(if $(filter slow,$(2)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
  VIEW_SDC="$(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))" VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef \
  VIEW_NETLIST=$(VIEW_NETLIST) VIEW_BOUND_PS=$(VIEW_TIMING_BOUND_PS) VIEW_BOUNDS=$(VIEW_BOUNDS) \
  $(STA) -no_splash -threads 4 -exit scripts/view_timing.tcl
view_timing_run = $(call view_timing,$(1),$(2),$(call view_model,$(1),$(2)),$(VIEW_CHECK_DIR)/$(1)_$(2)) \
  > $(VIEW_CHECK_DIR)/$(1)_$(2).log || failed=1;
VIEW_TIMING_LOGS := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEW_CHECK_DIR)/$(mode)_$(corner).log))

view-timing: scripts/view_timing.tcl $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_NETLIST)
	@mkdir -p $(VIEW_CHECK_DIR)
	failed=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(call view_timing_run,$(mode),$(corner)))) \
	for log in $(VIEW_TIMING_LOGS); do sed -n '/flat setup/,$$p' $$log; done; \
	test $$failed -eq 0

# The fast functional model's pixel stream outputs are made 15 ps late, and
# so is scan_out[7] of the slow shift model. Each fault must add exactly the
# setup and hold failures of its own group to those of the clean model, so
# that it is seen even where the clean model already fails elsewhere.
LATE_DIR := $(VIEW_CHECK_DIR)/late_outputs
define late_outputs_fault
$(PYTHON) scripts/view_faults.py --view $(call view_model,$(1),$(2)) --out $(LATE_DIR)/$(1)_$(2).lib \
  late-arcs --pins '$(3)' --ns 0.015
$(call view_timing,$(1),$(2),$(call view_model,$(1),$(2)),$(LATE_DIR)/$(1)_$(2)_clean) \
  > $(LATE_DIR)/$(1)_$(2)_clean.log || grep -q "^FAIL" $(LATE_DIR)/$(1)_$(2)_clean.log
! $(call view_timing,$(1),$(2),$(LATE_DIR)/$(1)_$(2).lib,$(LATE_DIR)/$(1)_$(2)) > $(LATE_DIR)/$(1)_$(2).log
grep -o "^FAIL [^:]*" $(LATE_DIR)/$(1)_$(2)_clean.log > $(LATE_DIR)/$(1)_$(2)_clean.txt || true
grep -o "^FAIL [^:]*" $(LATE_DIR)/$(1)_$(2).log | grep -v -x -F -f $(LATE_DIR)/$(1)_$(2)_clean.txt \
  | tee $(LATE_DIR)/$(1)_$(2)_added.txt
printf "FAIL $(4) setup in $(1) at $(2)\nFAIL $(4) hold in $(1) at $(2)\n" | cmp - $(LATE_DIR)/$(1)_$(2)_added.txt
endef

view-timing-fails: scripts/view_timing.tcl scripts/view_faults.py $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_NETLIST)
	@mkdir -p $(LATE_DIR)
	$(call late_outputs_fault,func,fast,m_axis_*,pixel stream out)
	$(if $(filter shift,$(VIEW_MODES)),$(call late_outputs_fault,shift,slow,scan_out[7],chain 7 out))

# PINS AGAINST THE RTL, THE FLOORPLAN AND THE DEF
VIEW_PINS = $(PYTHON) scripts/view_pins.py --design design.json --config $(SIGNOFF_CONFIG) \
  --die $(DIE_AREA) --max-routing-layer $(MAX_ROUTING_LAYER) --def $(VIEWS_SOURCE_DEF) \
  $(if $(VIEWS_SUPPLY_OBSTRUCTION),--supply-obstruction $(VIEWS_SUPPLY_OBSTRUCTION))

view-pins: scripts/view_pins.py $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_SOURCE_DEF)
	$(VIEW_PINS) --lef $(VIEW_LEF) --lib $(VIEW_LIBS)

# One pixel stream pin of the LEF moves to Metal2, under the obstruction
# there and off its place in the DEF, the slow functional model loses the
# top bit of haddr and, where shift models are built, the slow one loses
# that of scan_in. Exactly these items must fail.
MOVED_DIR := $(VIEW_CHECK_DIR)/moved_pins
MOVED_SHIFT := $(filter shift,$(VIEW_MODES))
view-pins-fails: scripts/view_pins.py scripts/view_faults.py $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_SOURCE_DEF)
	@mkdir -p $(MOVED_DIR)
	$(PYTHON) scripts/view_faults.py --view $(VIEW_LEF) --out $(MOVED_DIR)/moved.lef \
	  pin-layer --pin m_axis_tlast --layer Metal2
	$(PYTHON) scripts/view_faults.py --view $(call view_model,func,slow) --out $(MOVED_DIR)/narrow.lib \
	  drop-pin --pin 'haddr[11]'
	$(if $(MOVED_SHIFT),$(PYTHON) scripts/view_faults.py --view $(call view_model,shift,slow) \
	  --out $(MOVED_DIR)/short_chain.lib drop-pin --pin 'scan_in[7]')
	! $(VIEW_PINS) --lef $(MOVED_DIR)/moved.lef --lib $(MOVED_DIR)/narrow.lib $(call view_model,func,fast) \
	  $(if $(MOVED_SHIFT),$(MOVED_DIR)/short_chain.lib $(call view_model,shift,fast)) > $(MOVED_DIR)/check.log
	@grep "FAIL east pins" $(MOVED_DIR)/check.log
	@grep "FAIL obstructions" $(MOVED_DIR)/check.log
	@grep "FAIL pins against the DEF: 1 pins differ, such as \['m_axis_tlast'\]" $(MOVED_DIR)/check.log
	@grep "FAIL $(MOVED_DIR)/narrow.lib against the RTL: haddr" $(MOVED_DIR)/check.log
	$(if $(MOVED_SHIFT),@grep "FAIL $(MOVED_DIR)/short_chain.lib against the RTL: scan_in" $(MOVED_DIR)/check.log)
	@test $$(grep -c FAIL $(MOVED_DIR)/check.log) -eq $(if $(MOVED_SHIFT),5,4)

# CONSTRAINTS AT EACH CORNER
# Each mode's SDC is read with the netlist and only one corner's libraries,
# at slow and at fast.
view_sdc = VIEW_SDC_FILE=$(1) VIEW_CORNER=$(2) VIEW_NETLIST=$(VIEW_NETLIST) \
  VIEW_LIBS="$(if $(filter slow,$(2)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
  $(STA) -no_splash -exit scripts/view_sdc.tcl
SDC_CHECK_DIR := $(VIEW_CHECK_DIR)/sdc

view-sdc: scripts/view_sdc.tcl $(VIEW_SDCS) $(VIEW_NETLIST)
	@mkdir -p $(SDC_CHECK_DIR)
	failed=0; \
	$(foreach sdc,$(VIEW_SDCS),$(foreach corner,slow fast,$(call view_sdc,$(sdc),$(corner)) \
	  > $(SDC_CHECK_DIR)/$(notdir $(sdc))_$(corner).log 2>&1 || failed=1; \
	  grep -h "^PASS\|^FAIL" $(SDC_CHECK_DIR)/$(notdir $(sdc))_$(corner).log || failed=1;)) \
	test $$failed -eq 0

# The functional SDC with its driving cells named in the slow library must
# fail at fast and still read at slow.
view-sdc-fails: scripts/view_sdc.tcl $(VIEW_SDCS) $(VIEW_NETLIST)
	@mkdir -p $(SDC_CHECK_DIR)
	sed 's/^set_driving_cell /set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C /' \
	  $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc > $(SDC_CHECK_DIR)/slow_library.sdc
	$(call view_sdc,$(SDC_CHECK_DIR)/slow_library.sdc,slow) > $(SDC_CHECK_DIR)/slow_library_slow.log 2>&1
	! $(call view_sdc,$(SDC_CHECK_DIR)/slow_library.sdc,fast) > $(SDC_CHECK_DIR)/slow_library_fast.log 2>&1
	grep "^FAIL .* at fast: .*sg13g2_stdcell_slow_1p08V_125C" $(SDC_CHECK_DIR)/slow_library_fast.log
