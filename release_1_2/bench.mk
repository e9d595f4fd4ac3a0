# BENCH REASON
# The bench of release 1.2 must fail on release 1.1's RTL, on the pin watch
# of the calibration SRAM and of a line buffer, and pass on release 1.2's.
# Both take only the run that cuts SRAM accesses with a core reset, at the
# grade's period.
GRADE_SYNC_REASON_DIR := $(GRADE_SYNC_ROOT)/reason
GRADE_SYNC_REASON_RUN := +test=fabric_reset +then=sram_reset +seed=10
GRADE_SYNC_PIN_FAULT := SRAM pins of .*later than 500 ps

.PHONY: grade-sync-reason

grade-sync-reason: $(GRADE_SYNC_STAMP) $(ECO_STAMP) eco/design_copy.py
	@mkdir -p $(GRADE_SYNC_REASON_DIR)
	$(PYTHON) eco/design_copy.py --design $(GRADE_SYNC_SRC)/design.json --root $(GRADE_SYNC_SRC) --rtl-root $(ECO_SRC) \
	  --run "$(GRADE_SYNC_REASON_RUN)" --period $(GRADE_PERIOD) --sdc $(GRADE_FUNC_SDC) --out $(GRADE_SYNC_REASON_DIR)/design_1_1.json
	! $(SIGNOFF) run $(GRADE_SYNC_CONFIG) --only design,bench -D design=$(GRADE_SYNC_REASON_DIR)/design_1_1.json \
	  --out $(GRADE_SYNC_REASON_DIR)/rtl_1_1 > $(GRADE_SYNC_REASON_DIR)/rtl_1_1.log
	@grep -h "$(GRADE_SYNC_PIN_FAULT)" $(GRADE_SYNC_REASON_DIR)/rtl_1_1/bench/*.log | grep -m1 "u_cal_table"
	@grep -h "$(GRADE_SYNC_PIN_FAULT)" $(GRADE_SYNC_REASON_DIR)/rtl_1_1/bench/*.log | grep -m1 "u_line_buffer"
	$(PYTHON) eco/design_copy.py --design $(GRADE_SYNC_SRC)/design.json --root $(GRADE_SYNC_SRC) \
	  --run "$(GRADE_SYNC_REASON_RUN)" --period $(GRADE_PERIOD) --sdc $(GRADE_FUNC_SDC) --out $(GRADE_SYNC_REASON_DIR)/design_1_2.json
	$(SIGNOFF) run $(GRADE_SYNC_CONFIG) --only design,bench -D design=$(GRADE_SYNC_REASON_DIR)/design_1_2.json \
	  --out $(GRADE_SYNC_REASON_DIR)/rtl_1_2 > $(GRADE_SYNC_REASON_DIR)/rtl_1_2.log
	@grep "^PASS  bench" $(GRADE_SYNC_REASON_DIR)/rtl_1_2.log
