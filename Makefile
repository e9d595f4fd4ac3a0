DESIGN_NAME := sagaing_pre
LANES ?= 2

# SOURCES
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/$(DESIGN_NAME)_func.sdc
SHIFT_SDC := constraints/$(DESIGN_NAME)_shift.sdc

# KIT
export PDK_ROOT ?= /opt/pdk
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_TECH_LEF := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef
SYNTH_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS OUTPUT
# Each layout builds under a folder of its own, build/flow for the standard grade.
export FLOW_DIR ?= build/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
LANES_STAMP := $(SYNTH_DIR)/lanes.txt
EARLY_SYNTH_DIR := $(FLOW_DIR)/early_synth

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
-include scripts/crosstalk_delay.mk
-include scripts/crosstalk_noise.mk
-include scripts/wire_current.mk
-include scripts/cycle_drop.mk
-include eco/eco.mk
-include grade/grade.mk
-include release_1_2/release_1_2.mk
-include release_1_3/release_1_3.mk
-include release_1_3/proof.mk
-include release_1_4/release_1_4.mk
-include release_1_5/release_1_5.mk
-include release_1_6/release_1_6.mk
-include release_2_0/release_2_0.mk
-include release_2_0/bench.mk
-include release_2_0/signoff.mk
-include release_2_1/release_2_1.mk
-include release_2_2/release_2_2.mk
include scripts/analyses.mk
include scripts/reset_edge.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
PLACE_NETLIST ?= $(FLOW_DIR)/place/$(DESIGN_NAME)_place.v

.PHONY: synth equiv equiv-place early-synth ci

# SYNTHESIS
synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/units/units.txt

# The stamp changes only with LANES, so a new value rebuilds the netlist.
$(LANES_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS) $(LANES_STAMP) design.json
	@rm -f $@
	$(SYNTH_RUN)
	$(SYNTH_UNITS_RUN)

# EQUIVALENCE
equiv: $(SYNTH_NETLIST) $(EQUIV_SCRIPTS)
	$(EQUIV_SYNTH_RUN)

# The placed netlist is proved against the synthesized one, which the target
# above proves against the RTL.
equiv-place: equiv $(PLACE_NETLIST)
	$(EQUIV_PLACE_RUN)

# The layout flow writes the placed netlist beside the placed DEF.
ifdef PLACED_DEF
$(PLACE_NETLIST): $(PLACED_DEF)
endif

# EARLY SIGN-OFF
early-synth: $(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(EARLY_SYNTH_DIR)

# MODEL AND BENCH
# The bench runs through sign-off, in a folder of its own.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: model bench
model:
	python3 model/make_cases.py --check
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

bench:
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --only $(BENCH_CHECKS) --out build/signoff_bench

# CONTINUOUS INTEGRATION
# The derivative's checks build under build/release_2_0 alone, so they run
# beside the others once the copies of the released sources are made.
CI_TARGETS := model bench eco-bench eco-reason early-synth equiv-place
CI_WIDE_TARGETS :=
ifdef PLACED_DEF
CI_TARGETS += ci-place checks grade-bench grade-ci lp-bench lp-ci lp-equiv-1-1 metal-bench metal-reason sync-reason \
  grade-sync-reason
CI_WIDE_TARGETS += wide-bench wide-reason wide-ci wide-sync-reason
endif
.PHONY: ci ci-main ci-wide
ci:
	$(if $(CI_WIDE_TARGETS),$(MAKE) --no-print-directory wide-source)
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-main ci-wide

ci-main:
	$(MAKE) --no-print-directory -j1 $(CI_TARGETS)

ci-wide:
	$(if $(CI_WIDE_TARGETS),$(MAKE) --no-print-directory -j1 $(CI_WIDE_TARGETS))

.PHONY: FORCE
FORCE:
