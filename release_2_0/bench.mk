# BENCH
# Five runs of release 1.5 carry a second test each (+then), since sign-off
# takes twelve runs at most.
.PHONY: wide-bench wide-reason wide-mutants

WIDE_BENCH_CORES ?= 4

wide-bench: $(WIDE_STAMP)
	$(SIGNOFF) run $(WIDE_CONFIG) -j $(WIDE_BENCH_CORES) --only $(BENCH_CHECKS) --out $(WIDE_ROOT)/signoff_bench

# BENCH REASON
# The bench of release 2.0 must fail on release 1.5's RTL on the ID version,
# on the reset value and range of WIDTH and on a frame of 1024-pixel lines,
# and pass on the derivative's RTL. Release 1.5's RTL runs under its own
# configuration, which names its 256x64 line buffers, with the runs of
# release 2.0. Run alone, wide_frames opens its first frame at the reset
# width, 1024 in the bench and 512 in release 1.5, so the frame shows in
# the pixels.
WIDE_REASON_DIR := $(WIDE_ROOT)/reason
WIDE_REASON_RUNS := import json, sys; design = json.load(open(sys.argv[1])); \
  design["bench"]["plusargs"] = json.load(open(sys.argv[2]))["bench"]["plusargs"]; \
  json.dump(design, open(sys.argv[1], "w"), indent=2)

wide-reason: $(WIDE_STAMP) $(METAL_STAMP) eco/design_copy.py
	@mkdir -p $(WIDE_REASON_DIR)
	$(PYTHON) eco/design_copy.py --design $(METAL_SRC)/design.json --root $(WIDE_SRC) --rtl-root $(METAL_SRC) \
	  --out $(WIDE_REASON_DIR)/design_1_5.json
	$(PYTHON) -c '$(WIDE_REASON_RUNS)' $(WIDE_REASON_DIR)/design_1_5.json $(WIDE_SRC)/design.json
	! $(SIGNOFF) run $(METAL_CONFIG) -j $(WIDE_BENCH_CORES) --only design,bench -D design=$(WIDE_REASON_DIR)/design_1_5.json \
	  --out $(WIDE_REASON_DIR)/rtl_1_5 > $(WIDE_REASON_DIR)/rtl_1_5.log
	@grep -h -m1 "^ERROR registers .*ID reads 50520202, expected 0x50520302" $(WIDE_REASON_DIR)/rtl_1_5/bench/*.log
	@grep -h -m1 "^ERROR registers .*\[reset values\]: read of 0x004: expected 00000400, got 00000200" \
	  $(WIDE_REASON_DIR)/rtl_1_5/bench/*.log
	@grep -h -m1 "^ERROR wide_registers .*: write of 0x004 (data 00000400, hsize 2): expected OKAY, got ERROR" \
	  $(WIDE_REASON_DIR)/rtl_1_5/bench/*.log
	@grep -h -m1 "^ERROR wide_frames .*: bench: frame [0-9]* took [0-9]*x8, expected 1024x8" \
	  $(WIDE_REASON_DIR)/rtl_1_5/bench/*.log
	@grep -o "fail run/test=registers[^:]*: BENCH FAIL: [0-9]* errors" $(WIDE_REASON_DIR)/rtl_1_5.log
	@grep -o "fail run/test=frames[^:]*: BENCH FAIL: [0-9]* errors" $(WIDE_REASON_DIR)/rtl_1_5.log
	$(PYTHON) eco/design_copy.py --design $(METAL_SRC)/design.json --root $(WIDE_SRC) --rtl-root $(METAL_SRC) \
	  --run "+test=wide_frames +seed=4" --out $(WIDE_REASON_DIR)/design_1_5_frames.json
	! $(SIGNOFF) run $(METAL_CONFIG) -j $(WIDE_BENCH_CORES) --only design,bench -D design=$(WIDE_REASON_DIR)/design_1_5_frames.json \
	  --out $(WIDE_REASON_DIR)/rtl_1_5_frames > $(WIDE_REASON_DIR)/rtl_1_5_frames.log
	@grep -h -m1 "^ERROR wide_frames .*: frame 1 row 0 columns 0,1: expected" $(WIDE_REASON_DIR)/rtl_1_5_frames/bench/*.log
	$(SIGNOFF) run $(WIDE_CONFIG) -j $(WIDE_BENCH_CORES) --only design,bench --out $(WIDE_REASON_DIR)/rtl_2_0 > $(WIDE_REASON_DIR)/rtl_2_0.log
	@grep "^PASS  bench" $(WIDE_REASON_DIR)/rtl_2_0.log

# MUTANTS OF THE NEW LOGIC
# Each mutant is one edit of one line of the derivative's RTL, and the bench
# of release 2.0 must fail on it. Most drop the bit that lines over 512
# pixels need: bit 10 of a width, bit 9 of a column, bit 8 of a line-buffer
# word. caught.txt keeps the failing runs and the first error of each.
#
# Eleven edits that drop a bit which no reachable state sets are left out,
# because no bench can tell them from the design. Each was run once, and the
# bench passed on it:
# - bit 10 of column, of columns_left in a line, at a frame's start and at a
#   line end, of load_column, of a tag's column and of zone_column_rest,
#   since a column and the zone remainder are at most 1023
# - bit 11 of the zone step, which is at most 1023 + 4
# - bit 10 in the load-column wrap, in pixel_last and in the first-beat
#   compare of an eviction, which still match at column 1023 for W = 1024,
#   because frame_width - 1 wraps to 1023 in ten bits
WIDE_MUTANT_ERROR := ^ERROR |%Error: .*Assertion failed
WIDE_MUTANT_ROOT := $(WIDE_ROOT)/mutants
WIDE_MUTANTS :=

# $(1) name, $(2) file, $(3) sed edit
define WIDE_MUTANT
WIDE_MUTANTS += $(1)
$(WIDE_MUTANT_ROOT)/$(1)/caught.txt: MUTANT_FILE := $(2)
$(WIDE_MUTANT_ROOT)/$(1)/caught.txt: MUTANT_EDIT := $(3)
endef

# WIDTH REGISTER AND ID
$(eval $(call WIDE_MUTANT,width_bound_512,core_registers.sv,s/(command_data <= 32'd1024)/(command_data <= 32'd512)/))
$(eval $(call WIDE_MUTANT,width_bound_1026,core_registers.sv,s/(command_data <= 32'd1024)/(command_data <= 32'd1026)/))
$(eval $(call WIDE_MUTANT,width_bound_14,core_registers.sv,s/(command_data >= 32'd16)/(command_data >= 32'd14)/))
$(eval $(call WIDE_MUTANT,width_odd_taken,core_registers.sv,/assign width_valid/s/ \& ~command_data\[0\]//))
$(eval $(call WIDE_MUTANT,width_low_bits_only,core_registers.sv,/assign width_valid/s/command_data \([<>]\)=/32'(command_data[10:0]) \1=/g))
$(eval $(call WIDE_MUTANT,width_reset_512,core_registers.sv,s/cfg_width <= 11'd1024;/cfg_width <= 11'd512;/))
$(eval $(call WIDE_MUTANT,width_write_bit_10,core_registers.sv,s/cfg_width <= command_data\[10:0\];/cfg_width <= 11'(command_data[9:0]);/))
$(eval $(call WIDE_MUTANT,width_read_bit_10,core_registers.sv,s/read_value = {21'd0. cfg_width};/read_value = 32'(cfg_width[9:0]);/))
$(eval $(call WIDE_MUTANT,id_version_2,core_registers.sv,s/32'h5052_0300/32'h5052_0200/))
$(eval $(call WIDE_MUTANT,top_width_bit_10,sagaing_pre.sv,s/logic \[10:0\]  cfg_width;/logic [9:0]   cfg_width;/))

# FRAME SIZE AND POSITION COUNTERS
$(eval $(call WIDE_MUTANT,pending_width_bit_10,sample_input.sv,s/pending_width <= cfg_width;/pending_width <= 11'(cfg_width[9:0]);/))
$(eval $(call WIDE_MUTANT,frame_width_bit_10,sample_input.sv,s/frame_width <= pending_width;/frame_width <= 11'(pending_width[9:0]);/))
$(eval $(call WIDE_MUTANT,column_bit_9,sample_input.sv,s/column <= column + 11'd1;/column <= 11'(column[8:0] + 9'd1);/))
$(eval $(call WIDE_MUTANT,columns_left_bit_9,sample_input.sv,s/columns_left <= columns_left - 11'd1;/columns_left <= 11'(columns_left[8:0] - 9'd1);/))
$(eval $(call WIDE_MUTANT,columns_left_start_bit_9,sample_input.sv,s/columns_left <= pending_width - 11'd1;/columns_left <= 11'(pending_width[8:0] - 9'd1);/))

# ZONE COLUMN STEP
$(eval $(call WIDE_MUTANT,zone_step_bit_10,sample_input.sv,s/assign column_rest_step = {1'b0. zone_column_rest} + 12'd4;/assign column_rest_step = (12'(zone_column_rest) + 12'd4) \& 12'h3ff;/))
$(eval $(call WIDE_MUTANT,zone_compare_bit_10,sample_input.sv,s/if (column_rest_step >= {1'b0. frame_width}) begin/if (column_rest_step[9:0] >= frame_width[9:0]) begin/))
$(eval $(call WIDE_MUTANT,zone_rest_bit_9,sample_input.sv,s/zone_column_rest <= column_rest_step\[10:0\];/zone_column_rest <= 11'(column_rest_step[8:0]);/))

# LOAD COLUMN, EVICTION AND TAGS
$(eval $(call WIDE_MUTANT,load_column_bit_9,window_sequencer.sv,s/load_column <= load_column + 11'd1;/load_column <= 11'(load_column[8:0] + 9'd1);/))
$(eval $(call WIDE_MUTANT,load_column_wrap_bit_9,window_sequencer.sv,s/if (load_column == frame_width - 11'd1) begin/if (load_column[8:0] == frame_width[8:0] - 9'd1) begin/))
$(eval $(call WIDE_MUTANT,pixel_last_bit_9,window_sequencer.sv,s/assign pixel_last = (evict_column == frame_width - 11'd1);/assign pixel_last = (evict_column[8:0] == frame_width[8:0] - 9'd1);/))
$(eval $(call WIDE_MUTANT,evict_first_bit_9,window_sequencer.sv,s/(tag_column\[setup_slot\] == 11'd0)/(tag_column[setup_slot][8:0] == 9'd0)/))
$(eval $(call WIDE_MUTANT,tag_column_bit_9,window_sequencer.sv,s/column_value <= load_target_column;/column_value <= 11'(load_target_column[8:0]);/))

# LINE-BUFFER WORD ADDRESS
$(eval $(call WIDE_MUTANT,read_word_bit_8,window_sequencer.sv,s/buffer_read_word = load_column\[9:1\];/buffer_read_word = 9'(load_column[8:1]);/))
$(eval $(call WIDE_MUTANT,write_word_bit_8,window_sequencer.sv,s/assign buffer_write_word = evict_column\[9:1\];/assign buffer_write_word = 9'(evict_column[8:1]);/))
$(eval $(call WIDE_MUTANT,staged_read_word_bit_8,line_buffer.sv,s/staged_read_word <= read_word;/staged_read_word <= 9'(read_word[7:0]);/))
$(eval $(call WIDE_MUTANT,staged_write_word_bit_8,line_buffer.sv,s/staged_write_word <= write_word;/staged_write_word <= 9'(write_word[7:0]);/))
$(eval $(call WIDE_MUTANT,macro_address_bit_8,sram_512x64.sv,s/.A_ADDR(address)/.A_ADDR(9'(address[7:0]))/))
$(eval $(call WIDE_MUTANT,top_read_word_bit_8,sagaing_pre.sv,s/logic \[8:0\]         buffer_read_word;/logic [7:0]         buffer_read_word;/))

# DRAIN READS
$(eval $(call WIDE_MUTANT,drain_last_word_bit_10,window_sequencer.sv,s/({1'b0. read_word} == frame_width\[10:1\] - 10'd1)/(10'(read_word) == 10'(frame_width[9:1]) - 10'd1)/))
$(eval $(call WIDE_MUTANT,drain_word_bit_8,window_sequencer.sv,s/read_word <= read_word + 9'd1;/read_word <= 9'(read_word[7:0] + 8'd1);/))

$(WIDE_MUTANT_ROOT)/%/caught.txt: $(WIDE_STAMP) eco/design_copy.py release_2_0/bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(WIDE_SRC)/rtl $(@D)/
	sed -i "$(MUTANT_EDIT)" $(@D)/rtl/$(MUTANT_FILE)
	test $$(diff $(WIDE_SRC)/rtl/$(MUTANT_FILE) $(@D)/rtl/$(MUTANT_FILE) | grep -c "^>") -eq 1
	$(PYTHON) eco/design_copy.py --design $(WIDE_SRC)/design.json --root $(WIDE_SRC) --rtl-root $(@D) \
	  --out $(@D)/design.json
	! $(SIGNOFF) run $(WIDE_CONFIG) -j $(WIDE_BENCH_CORES) --only design,bench -D design=$(@D)/design.json \
	  --out $(@D)/signoff > $(@D)/signoff.log
	grep -o "fail run/[^:]*" $(@D)/signoff.log > $(@D)/caught.tmp
	grep -h -m1 -E "$(WIDE_MUTANT_ERROR)" $(@D)/signoff/bench/run.*.log >> $(@D)/caught.tmp
	mv $(@D)/caught.tmp $@

wide-mutants: $(foreach name,$(WIDE_MUTANTS),$(WIDE_MUTANT_ROOT)/$(name)/caught.txt)
	@for name in $(WIDE_MUTANTS); do \
	  echo "$$name: $$(grep -c 'fail run/' $(WIDE_MUTANT_ROOT)/$$name/caught.txt) runs failed"; \
	  grep -m1 -E "$(WIDE_MUTANT_ERROR)" $(WIDE_MUTANT_ROOT)/$$name/caught.txt | cut -c1-160; \
	done

# RESET FROM A RANDOM START
# both_resets over forty random start states, on the bench as sign-off builds
# it, without and with tests/reset/start_level.sv. From some start states
# core_reset_n starts low and never falls, and the simulator then leaves the
# registers on it at their start values, where silicon resets on the level.
# The pulse gives that net the falling edge, so every seed must pass with it.
WIDE_SWEEP_DIR ?= $(WIDE_ROOT)/reset_sweep
WIDE_SWEEP_SEEDS ?= 40
WIDE_SWEEP_MODELS = $(filter %_bm_bist.v,$(WIDE_SIM_MODELS))
WIDE_SWEEP = $(PYTHON) scripts/reset_sweep.py --bench $(WIDE_SRC)/tb/$(DESIGN_NAME)_tb.sv \
  --models $(WIDE_SWEEP_MODELS) --plusargs "+test=both_resets +seed=11 +period_ns=7.1428" \
  --first 1 --last $(WIDE_SWEEP_SEEDS) --jobs $(WIDE_BENCH_CORES)

.PHONY: wide-reset-sweep wide-reset-sweep-fails

wide-reset-sweep: $(WIDE_STAMP) scripts/reset_sweep.py tests/reset/start_level.sv
	$(WIDE_SWEEP) --rtl $(WIDE_RTL_FILES) --label "without the start pulse" --out $(WIDE_SWEEP_DIR)/without
	$(WIDE_SWEEP) --rtl $(WIDE_RTL_FILES) --harness tests/reset/start_level.sv --all-pass \
	  --label "with it" --out $(WIDE_SWEEP_DIR)/with

# The pulse must hide no real fault. With s_axis_tready on a synchronous
# reset every seed must still fail with it, and the sweep must refuse that.
WIDE_SWEEP_FAULT_DIR := $(WIDE_SWEEP_DIR)/synchronous_ready

wide-reset-sweep-fails: $(WIDE_STAMP) scripts/reset_sweep.py tests/reset/start_level.sv
	rm -rf $(WIDE_SWEEP_FAULT_DIR)
	mkdir -p $(WIDE_SWEEP_FAULT_DIR)
	cp -r $(WIDE_SRC)/rtl $(WIDE_SWEEP_FAULT_DIR)/
	sed -i "/always_ff @(posedge clk or negedge rst_n) begin/{N;N;/s_axis_tready <= 1'b0;/s/ or negedge rst_n//}" \
	  $(WIDE_SWEEP_FAULT_DIR)/rtl/sample_input.sv
	test $$(diff $(WIDE_SRC)/rtl/sample_input.sv $(WIDE_SWEEP_FAULT_DIR)/rtl/sample_input.sv | grep -c "^>") -eq 1
	! $(WIDE_SWEEP) --rtl $(subst $(WIDE_SRC)/,$(WIDE_SWEEP_FAULT_DIR)/,$(WIDE_RTL_FILES)) \
	  --harness tests/reset/start_level.sv --all-pass --label "synchronous s_axis_tready reset, with the start pulse" \
	  --out $(WIDE_SWEEP_FAULT_DIR)/sweep > $(WIDE_SWEEP_FAULT_DIR)/sweep.log
	grep "start pulse: 0 of $(WIDE_SWEEP_SEEDS) pass ($(WIDE_SWEEP_SEEDS) fail, 0 without a verdict)" $(WIDE_SWEEP_FAULT_DIR)/sweep.log
