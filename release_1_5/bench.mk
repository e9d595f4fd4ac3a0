# BENCH REASON
# The bench of release 1.5 must fail on release 1.4's RTL, which is release
# 1.3's, on the ID version and on both new flags, and pass on release 1.5's.
METAL_REASON_DIR := $(METAL_ROOT)/reason

.PHONY: metal-reason metal-mutants

metal-reason: $(METAL_STAMP) $(LOW_POWER_STAMP) eco/design_copy.py
	@mkdir -p $(METAL_REASON_DIR)
	$(PYTHON) eco/design_copy.py --design $(METAL_SRC)/design.json --root $(METAL_SRC) --rtl-root $(LOW_POWER_SRC) \
	  --out $(METAL_REASON_DIR)/design_1_4.json
	! $(SIGNOFF) run $(METAL_CONFIG) --only design,bench -D design=$(METAL_REASON_DIR)/design_1_4.json \
	  --out $(METAL_REASON_DIR)/rtl_1_4 > $(METAL_REASON_DIR)/rtl_1_4.log
	@grep -h -m1 "^ERROR registers .*ID reads 50520102" $(METAL_REASON_DIR)/rtl_1_4/bench/*.log
	@grep -h -m1 "^ERROR registers .*\[error response flag\]: read of ERRORS: expected 00000010" \
	  $(METAL_REASON_DIR)/rtl_1_4/bench/*.log
	@grep -h -m1 "^ERROR backpressure .*\[output stall flag\]: read of ERRORS: expected 00000020" \
	  $(METAL_REASON_DIR)/rtl_1_4/bench/*.log
	@grep -o "fail run/test=registers[^:]*: BENCH FAIL: [0-9]* errors" $(METAL_REASON_DIR)/rtl_1_4.log
	@grep -o "fail run/test=backpressure[^:]*: BENCH FAIL: [0-9]* errors" $(METAL_REASON_DIR)/rtl_1_4.log
	$(SIGNOFF) run $(METAL_CONFIG) --only design,bench --out $(METAL_REASON_DIR)/rtl_1_5 > $(METAL_REASON_DIR)/rtl_1_5.log
	@grep "^PASS  bench" $(METAL_REASON_DIR)/rtl_1_5.log

# MUTANTS OF THE NEW LOGIC
# Each mutant is one edit of one line of release 1.5's RTL, and the bench of
# release 1.5 must fail on it. caught.txt keeps the failing runs and the
# first error of each, a failed RTL assertion included.
METAL_MUTANT_ERROR := ^ERROR |%Error: .*Assertion failed
METAL_MUTANT_ROOT := $(METAL_ROOT)/mutants
METAL_MUTANTS :=

# $(1) name, $(2) file, $(3) sed edit
define METAL_MUTANT
METAL_MUTANTS += $(1)
$(METAL_MUTANT_ROOT)/$(1)/caught.txt: MUTANT_FILE := $(2)
$(METAL_MUTANT_ROOT)/$(1)/caught.txt: MUTANT_EDIT := $(3)
endef

# ERRORS bit 4
$(eval $(call METAL_MUTANT,response_never_set,core_registers.sv,s/ | ((state != TABLE_WAIT) \& access_error);/;/))
$(eval $(call METAL_MUTANT,response_never_cleared,core_registers.sv,s/(error_response \& ~response_clear)/error_response/))
$(eval $(call METAL_MUTANT,response_not_reset,core_registers.sv,s/error_response <= 1'b0;/error_response <= error_response;/))
$(eval $(call METAL_MUTANT,response_cleared_anywhere,core_registers.sv,s/command_write \& select_errors \& command_data\[4\]/command_write \& command_data[4]/))

# ERRORS bit 5
# The held-beat case without its padding, frame mark or line mark term is
# left out, because each is equivalent from reset. While padding runs the
# held beat is the marked beat that started it, and outside padding a marked
# beat is held only in the cycle after its accept, when admit_ok is still high.
$(eval $(call METAL_MUTANT,stall_never_set,core_registers.sv,s/ | output_stall;/;/))
$(eval $(call METAL_MUTANT,stall_never_cleared,core_registers.sv,s/(stall_seen \& ~stall_clear)/stall_seen/))
$(eval $(call METAL_MUTANT,stall_not_reset,core_registers.sv,s/stall_seen <= 1'b0;/stall_seen <= stall_seen;/))
$(eval $(call METAL_MUTANT,stall_cleared_anywhere,core_registers.sv,s/command_write \& select_errors \& command_data\[5\]/command_write \& command_data[5]/))
$(eval $(call METAL_MUTANT,stall_cleared_while_held,core_registers.sv,s/stall_clear = access \& /stall_clear = /))
$(eval $(call METAL_MUTANT,stall_lost_to_clear,core_registers.sv,s/(stall_seen \& ~stall_clear) | output_stall;/(stall_seen | output_stall) \& ~stall_clear;/))
$(eval $(call METAL_MUTANT,stall_without_ready,sample_input.sv,/assign output_stall/s/s_axis_tvalid \& ~s_axis_tready \&/s_axis_tvalid \&/))
$(eval $(call METAL_MUTANT,stall_without_room,sample_input.sv,/assign output_stall/s/~admit_ok \& //))
$(eval $(call METAL_MUTANT,stall_without_beat,sample_input.sv,/assign output_stall/s/= s_axis_tvalid \& /= /))
$(eval $(call METAL_MUTANT,stall_at_frame_end,sample_input.sv,/assign output_stall/s/(consume \& ~frame_end)/consume/))
$(eval $(call METAL_MUTANT,stall_missed_at_last_pair,sample_input.sv,/assign output_stall/s/(frame_open \& (~held | (consume \& ~frame_end)))/(frame_open \& ~held)/))
$(eval $(call METAL_MUTANT,stall_in_drain,sample_input.sv,/assign output_stall/s/(frame_open \& (~held | (consume \& ~frame_end)))/(~held | (consume \& ~frame_end))/))
$(eval $(call METAL_MUTANT,stall_while_issuing,sample_input.sv,/assign output_stall/s/~admit_ok \& ~active \& held/~admit_ok \& held/))

# ID
$(eval $(call METAL_MUTANT,id_version_1,core_registers.sv,s/32'h5052_0200/32'h5052_0100/))

$(METAL_MUTANT_ROOT)/%/caught.txt: $(METAL_STAMP) eco/design_copy.py release_1_5/bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(METAL_SRC)/rtl $(@D)/
	sed -i "$(MUTANT_EDIT)" $(@D)/rtl/$(MUTANT_FILE)
	test $$(diff $(METAL_SRC)/rtl/$(MUTANT_FILE) $(@D)/rtl/$(MUTANT_FILE) | grep -c "^>") -eq 1
	$(PYTHON) eco/design_copy.py --design $(METAL_SRC)/design.json --root $(METAL_SRC) --rtl-root $(@D) \
	  --out $(@D)/design.json
	! $(SIGNOFF) run $(METAL_CONFIG) --only design,bench -D design=$(@D)/design.json --out $(@D)/signoff \
	  > $(@D)/signoff.log
	grep -o "fail run/[^:]*" $(@D)/signoff.log > $(@D)/caught.tmp
	grep -h -m1 -E "$(METAL_MUTANT_ERROR)" $(@D)/signoff/bench/run.*.log >> $(@D)/caught.tmp
	mv $(@D)/caught.tmp $@

metal-mutants: $(foreach name,$(METAL_MUTANTS),$(METAL_MUTANT_ROOT)/$(name)/caught.txt)
	@for name in $(METAL_MUTANTS); do \
	  echo "$$name: $$(grep -c 'fail run/' $(METAL_MUTANT_ROOT)/$$name/caught.txt) runs failed"; \
	  grep -m1 -E "$(METAL_MUTANT_ERROR)" $(METAL_MUTANT_ROOT)/$$name/caught.txt | cut -c1-160; \
	done
