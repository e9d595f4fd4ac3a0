# BENCH REASON
# The bench of release 1.6 must fail on release 1.5's RTL, on the pin watch
# of the calibration SRAM and of a line buffer, and pass on release 1.6's.
# Both take only the run that cuts SRAM accesses with a core reset.
SYNC_REASON_DIR := $(SYNC_ROOT)/reason
SYNC_REASON_RUN := +test=fabric_reset +then=sram_reset +seed=10
SYNC_PIN_FAULT := SRAM pins of .*later than 500 ps

.PHONY: sync-reason

sync-reason: $(SYNC_STAMP) $(METAL_STAMP) eco/design_copy.py
	@mkdir -p $(SYNC_REASON_DIR)
	$(PYTHON) eco/design_copy.py --design $(SYNC_SRC)/design.json --root $(SYNC_SRC) --rtl-root $(METAL_SRC) \
	  --run "$(SYNC_REASON_RUN)" --out $(SYNC_REASON_DIR)/design_1_5.json
	! $(SIGNOFF) run $(SYNC_CONFIG) --only design,bench -D design=$(SYNC_REASON_DIR)/design_1_5.json \
	  --out $(SYNC_REASON_DIR)/rtl_1_5 > $(SYNC_REASON_DIR)/rtl_1_5.log
	@grep -h "$(SYNC_PIN_FAULT)" $(SYNC_REASON_DIR)/rtl_1_5/bench/*.log | grep -m1 "u_cal_table"
	@grep -h "$(SYNC_PIN_FAULT)" $(SYNC_REASON_DIR)/rtl_1_5/bench/*.log | grep -m1 "u_line_buffer"
	$(PYTHON) eco/design_copy.py --design $(SYNC_SRC)/design.json --root $(SYNC_SRC) \
	  --run "$(SYNC_REASON_RUN)" --out $(SYNC_REASON_DIR)/design_1_6.json
	$(SIGNOFF) run $(SYNC_CONFIG) --only design,bench -D design=$(SYNC_REASON_DIR)/design_1_6.json \
	  --out $(SYNC_REASON_DIR)/rtl_1_6 > $(SYNC_REASON_DIR)/rtl_1_6.log
	@grep "^PASS  bench" $(SYNC_REASON_DIR)/rtl_1_6.log
