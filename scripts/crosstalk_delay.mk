# CROSSTALK DELAY
# Sign-off grounds each coupling capacitance once. This check times the
# hand-off netlist with every coupling grounded at a bounding factor: high
# for late arrivals at the slow corner's setup, low for early ones at the
# fast corner's hold. A first run at each corner with the SPEF as it is
# gives the baseline and the slews that choose each pair's factors.
PYTHON ?= python3
STA ?= sta
CROSSTALK_DIR = $(OWN_DIR)/crosstalk
CROSSTALK_SPEF = $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef
CROSSTALK_INPUTS = $(VIEW_NETLIST) $(call CROSSTALK_SPEF,slow) $(call CROSSTALK_SPEF,fast) $(FUNC_SDC) $(SHIFT_SDC) \
  $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
ANALYSIS_CHECKS += crosstalk-delay crosstalk-delay-fails

.PHONY: crosstalk-delay crosstalk-delay-fails

# 1 lets the common clock path's crosstalk cancel in setup checks too.
CROSSTALK_SETUP_CRPR ?= 0

# mode, corner, late SPEF, early SPEF, slews out, baseline table, output
crosstalk_timing = DESIGN_NAME=$(DESIGN_NAME) CROSSTALK_MODE=$(1) CROSSTALK_CORNER=$(2) \
  CROSSTALK_LATE_SPEF=$(3) CROSSTALK_EARLY_SPEF=$(4) CROSSTALK_SLEWS=$(5) CROSSTALK_BASELINE=$(6) CROSSTALK_OUT=$(7) \
  CROSSTALK_LIBS="$(if $(filter slow,$(2)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
  CROSSTALK_SDC="$(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))" CROSSTALK_NETLIST=$(VIEW_NETLIST) \
  CROSSTALK_SETUP_CRPR=$(CROSSTALK_SETUP_CRPR) $(STA) -no_splash -threads 4 -exit scripts/crosstalk_timing.tcl

crosstalk_inputs = for input in $(CROSSTALK_INPUTS); do \
  test -r $$input || { echo "FAIL crosstalk: missing $$input"; exit 1; }; done

crosstalk_slews = $(CROSSTALK_DIR)/slews_$(1)_$(2).txt
crosstalk_baseline = $(call crosstalk_timing,$(1),$(2),$(call CROSSTALK_SPEF,$(2)),$(call CROSSTALK_SPEF,$(2)),$(call crosstalk_slews,$(1),$(2)),,$(CROSSTALK_DIR)/baseline_$(1)_$(2)) \
  > $(CROSSTALK_DIR)/baseline_$(1)_$(2).log \
  || { grep "^FAIL" $(CROSSTALK_DIR)/baseline_$(1)_$(2).log || echo "FAIL crosstalk baseline $(1) $(2): see the log"; exit 1; }

crosstalk_bound_spef = $(PYTHON) scripts/crosstalk_spef.py --spef $(call CROSSTALK_SPEF,$(1)) \
  --slews $(CROSSTALK_DIR)/slews_func_$(1).txt $(CROSSTALK_DIR)/slews_shift_$(1).txt \
  --late $(CROSSTALK_DIR)/late_$(1).spef --early $(CROSSTALK_DIR)/early_$(1).spef --summary $(CROSSTALK_DIR)/pairs_$(1).txt

crosstalk_bound = $(call crosstalk_timing,$(1),$(2),$(CROSSTALK_DIR)/late_$(2).spef,$(CROSSTALK_DIR)/early_$(2).spef,,$(CROSSTALK_DIR)/baseline_$(1)_$(2).txt,$(CROSSTALK_DIR)/bound_$(1)_$(2)) \
  > $(CROSSTALK_DIR)/bound_$(1)_$(2).log \
  || { failed=1; grep -q "^FAIL" $(CROSSTALK_DIR)/bound_$(1)_$(2).log || echo "FAIL crosstalk $(1) $(2): see the log"; }

crosstalk-delay: scripts/crosstalk_timing.tcl scripts/crosstalk_spef.py flow/path_classes.tcl
	@$(crosstalk_inputs)
	@mkdir -p $(CROSSTALK_DIR)
	@$(call crosstalk_baseline,func,slow)
	@$(call crosstalk_baseline,shift,slow)
	@$(call crosstalk_baseline,func,fast)
	@$(call crosstalk_baseline,shift,fast)
	@$(call crosstalk_bound_spef,slow)
	@$(call crosstalk_bound_spef,fast)
	@failed=0; \
	$(call crosstalk_bound,func,slow); \
	$(call crosstalk_bound,shift,slow); \
	$(call crosstalk_bound,func,fast); \
	$(call crosstalk_bound,shift,fast); \
	{ for corner in slow fast; do sed "s/^/$$corner: /" $(CROSSTALK_DIR)/pairs_$$corner.txt; done; \
	  cat $(CROSSTALK_DIR)/baseline_*.log $(CROSSTALK_DIR)/bound_*.log | grep -E "^(BASELINE|PASS|FAIL|NONE) "; \
	} > $(CROSSTALK_DIR)/report.txt; \
	grep -v "^BASELINE" $(CROSSTALK_DIR)/report.txt; \
	test $$failed -eq 0

# Every coupling counted four times in the late file must fail setup at
# slow on a named path, with the capture clock on the SPEF as it is.
CROSSTALK_FAULT_DIR = $(CROSSTALK_DIR)/four_times
crosstalk-delay-fails: scripts/crosstalk_timing.tcl scripts/crosstalk_spef.py flow/path_classes.tcl
	@$(crosstalk_inputs)
	@mkdir -p $(CROSSTALK_FAULT_DIR)
	$(PYTHON) scripts/crosstalk_spef.py --spef $(call CROSSTALK_SPEF,slow) --uniform-late 4 \
	  --late $(CROSSTALK_FAULT_DIR)/late_slow.spef --summary $(CROSSTALK_FAULT_DIR)/pairs_slow.txt
	! $(call crosstalk_timing,func,slow,$(CROSSTALK_FAULT_DIR)/late_slow.spef,$(call CROSSTALK_SPEF,slow),,,$(CROSSTALK_FAULT_DIR)/bound_func_slow) \
	  > $(CROSSTALK_FAULT_DIR)/bound_func_slow.log
	@grep -E "^FAIL crosstalk setup func slow [^:]+: -[0-9.]+ ns, [^ ]+ -> [^ ]+$$" $(CROSSTALK_FAULT_DIR)/bound_func_slow.log
