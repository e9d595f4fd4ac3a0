# CACHE PROOF
# Release 1.1's calibration table against release 1.3's on the same inputs,
# one solver task for each bit of the table word, four at a time. A task that
# fails, times out or stays undecided fails the target.
SBY ?= sby
LOW_POWER_PROOF_DIR := $(LOW_POWER_ROOT)/proof
LOW_POWER_PROOF_FILES := eco/release_1_3_cache.sby eco/release_1_3_cache_miter.sv eco/release_1_3_cache_memory.sv \
  eco/release_1_3_cache_gate.sv
LOW_POWER_PROOF_LOG := $(LOW_POWER_PROOF_DIR)/proof.log

.PHONY: lp-proof

lp-proof: $(ECO_STAMP) $(LOW_POWER_STAMP) $(LOW_POWER_PROOF_FILES)
	rm -rf $(LOW_POWER_PROOF_DIR)
	mkdir -p $(LOW_POWER_PROOF_DIR)
	$(SBY) -f -j 4 --prefix $(LOW_POWER_PROOF_DIR)/cache eco/release_1_3_cache.sby > $(LOW_POWER_PROOF_LOG) 2>&1 \
	  || { grep -h "DONE\|failed assertion" $(LOW_POWER_PROOF_LOG) | grep -v "DONE (PASS"; exit 1; }
	@test $$(grep -c "DONE (PASS, rc=0)" $(LOW_POWER_PROOF_LOG)) -eq 32
	@echo "cache proof: 32 of 32 bit tasks passed"
