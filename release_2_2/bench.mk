# BENCH REASON
# The bench of release 2.2 must fail on release 2.0's RTL, on the pin watch
# of the calibration SRAM and of a line buffer, and pass on release 2.2's.
# Both take only the run that cuts SRAM accesses with a core reset.
WIDE_SYNC_REASON_DIR := $(WIDE_SYNC_ROOT)/reason
WIDE_SYNC_REASON_RUN := +test=fabric_reset +then=sram_reset +seed=10
WIDE_SYNC_PIN_FAULT := SRAM pins of .*later than 500 ps

.PHONY: wide-sync-reason

wide-sync-reason: $(WIDE_SYNC_STAMP) $(WIDE_STAMP) eco/design_copy.py
	@mkdir -p $(WIDE_SYNC_REASON_DIR)
	$(PYTHON) eco/design_copy.py --design $(WIDE_SYNC_SRC)/design.json --root $(WIDE_SYNC_SRC) --rtl-root $(WIDE_SRC) \
	  --run "$(WIDE_SYNC_REASON_RUN)" --out $(WIDE_SYNC_REASON_DIR)/design_2_0.json
	! $(SIGNOFF) run $(WIDE_SYNC_CONFIG) --only design,bench -D design=$(WIDE_SYNC_REASON_DIR)/design_2_0.json \
	  --out $(WIDE_SYNC_REASON_DIR)/rtl_2_0 > $(WIDE_SYNC_REASON_DIR)/rtl_2_0.log
	@grep -h "$(WIDE_SYNC_PIN_FAULT)" $(WIDE_SYNC_REASON_DIR)/rtl_2_0/bench/*.log | grep -m1 "u_cal_table"
	@grep -h "$(WIDE_SYNC_PIN_FAULT)" $(WIDE_SYNC_REASON_DIR)/rtl_2_0/bench/*.log | grep -m1 "u_line_buffer"
	$(PYTHON) eco/design_copy.py --design $(WIDE_SYNC_SRC)/design.json --root $(WIDE_SYNC_SRC) \
	  --run "$(WIDE_SYNC_REASON_RUN)" --out $(WIDE_SYNC_REASON_DIR)/design_2_2.json
	$(SIGNOFF) run $(WIDE_SYNC_CONFIG) --only design,bench -D design=$(WIDE_SYNC_REASON_DIR)/design_2_2.json \
	  --out $(WIDE_SYNC_REASON_DIR)/rtl_2_2 > $(WIDE_SYNC_REASON_DIR)/rtl_2_2.log
	@grep "^PASS  bench" $(WIDE_SYNC_REASON_DIR)/rtl_2_2.log
