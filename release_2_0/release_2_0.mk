# RELEASE 2.0
# The wide-line derivative: release 1.5's function with lines of up to 1024
# pixels on seven 512x64 line buffers, on an outline of its own. Its RTL and
# bench are release 1.5's with eco/release_2_0.patch and
# eco/release_2_0_bench.patch applied to a copy, and every stage builds
# under build/release_2_0.
WIDE_ROOT := build/release_2_0
WIDE_PATCH := eco/release_2_0.patch
WIDE_BENCH_PATCH := eco/release_2_0_bench.patch
WIDE_SRC := $(WIDE_ROOT)/src
WIDE_STAMP := $(WIDE_SRC)/applied.txt
WIDE_DESIGN := $(WIDE_ROOT)/design.json
WIDE_CONFIG := signoff/$(DESIGN_NAME)_wide.toml

.PHONY: wide-source

# SOURCES
# A patch that is still empty leaves its part as release 1.5 has it.
$(WIDE_STAMP) $(WIDE_DESIGN) &: $(WIDE_PATCH) $(WIDE_BENCH_PATCH) eco/design_copy.py $(METAL_STAMP)
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/design.json $(WIDE_SRC)/
	test ! -s $(WIDE_PATCH) || patch -s -d $(WIDE_SRC) -p1 < $(WIDE_PATCH)
	test ! -s $(WIDE_BENCH_PATCH) || patch -s -d $(WIDE_SRC) -p1 < $(WIDE_BENCH_PATCH)
	$(PYTHON) eco/design_copy.py --design $(WIDE_SRC)/design.json --root $(WIDE_SRC) --out $(WIDE_DESIGN)
	sha256sum $(WIDE_PATCH) $(WIDE_BENCH_PATCH) > $(WIDE_STAMP)

wide-source: $(WIDE_STAMP)

# LAYOUT VARIABLES
# The standard rules, pointed at the derivative: its own sources, the 512x64
# line buffers in synthesis, layout and simulation models, its own floorplan
# script, and its outline. The outline was derived from the netlist of the
# derivative's RTL freeze and is fixed here; clear WIDE_CORE_AREA and
# WIDE_DIE_AREA ({lx ly ux uy} in um) to derive it again.
WIDE_FLOW_DIR ?= $(WIDE_ROOT)/flow
WIDE_CORE_AREA ?= 10.08 11.34 2217.60 1481.76
WIDE_DIE_AREA ?= 0 0 2227.68 1493.10
WIDE_CHECK_DIR ?= $(WIDE_ROOT)/checks
WIDE_EARLY_DIR ?= $(WIDE_ROOT)/signoff_early
# The file list is read from the patched copy when a rule runs, because the
# patch adds and removes files.
WIDE_RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(WIDE_DESIGN)'))['files']))")
WIDE_LINE_BUFFER := RM_IHPSG13_1P_512x64_c2_bm_bist
WIDE_SRAMS := $(WIDE_LINE_BUFFER) RM_IHPSG13_1P_256x32_c2_bm_bist
WIDE_SYNTH_LIBS = $(subst RM_IHPSG13_1P_256x64_c2_bm_bist,$(WIDE_LINE_BUFFER),$(SYNTH_LIBS))
WIDE_SIM_MODELS = $(subst RM_IHPSG13_1P_256x64_c2_bm_bist,$(WIDE_LINE_BUFFER),$(SIM_MODELS))
WIDE_LEFS = $(foreach m,$(WIDE_SRAMS),$(call kit_view,lef,$(m).lef,sg13g2_sram))
# Placement times the SRAMs with the PDK's views, as the later stages do.
# The platform's copy of the 512x64 view quotes the output capacitance limit
# as a string, which the repairs read as no load at all, so they put a buffer
# between every read data pin and its capture register.
WIDE_LIB_FILES = $(call kit_view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
  $(foreach m,$(WIDE_SRAMS),$(KIT_SRAM_LIB)/$(m)_slow_1p08V_125C.lib)
# The outline counts the cells of release 1.4's spare plan, which the
# derivative will carry too: 21 control groups of 366.51 um2 and 54 datapath
# groups of 224.99 um2 (the kinds of the plan times their LEF areas, and the
# groups that the plan gave on release 1.3's layout).
WIDE_SPARE_AREA := 19846
WIDE_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --floorplan grid --lef $(SC_LEF) $(WIDE_LEFS) \
  --utilization $(CORE_UTILIZATION) --width-ratio $(CORE_WIDTH_RATIO) \
  --max-routing-layer $(MAX_ROUTING_LAYER) --chains $(WIDE_FLOW_DIR)/scan/scan_chains.txt
# The gates in front of each SRAM's pin registers are held behind them in
# global placement. Left free, the write-data selects of NW drifted toward
# those of M1W and shared repair buffers with them, and their nets ran past
# M1W along the west die edge. Each leaf cluster of the clock trees is driven
# by an sg13g2_buf_2, and leaves whose registers come over 0.07 ns ahead of
# the mean get a pad, as in release 1.3 (run record R11): with the library's
# own leaf drivers the registers of clk_core spread over 0.347 ns at slow,
# over the trees' 0.3 ns skew target, which the own skew check holds (run
# record R15).
WIDE_VARIABLES = FLOW_DIR=$(WIDE_FLOW_DIR) RTL_FILES="$(WIDE_RTL_FILES)" SYNTH_LIBS="$(WIDE_SYNTH_LIBS)" \
  FLOW_SRAMS="$(WIDE_SRAMS)" LIB_FILES="$(WIDE_LIB_FILES)" SIM_MODELS="$(WIDE_SIM_MODELS)" \
  FLOORPLAN_TCL=flow/floorplan_wide.tcl CORE_AREA="$(WIDE_CORE_AREA)" DIE_AREA="$(WIDE_DIE_AREA)" SPARE_AREA=$(WIDE_SPARE_AREA) PLACE_SRAM_GATES=1 \
  CTS_LEAF_BUFFER=sg13g2_buf_2 CTS_PAD_EARLY_LEAVES=0.07 \
  CHECK_FLOORPLAN="$(WIDE_CHECK_FLOORPLAN)" SIGNOFF_CONFIG=$(WIDE_CONFIG) SIGNOFF_EARLY_DIR=$(WIDE_EARLY_DIR) \
  CHECK_DIR=$(WIDE_CHECK_DIR) OWN_DIR=$(WIDE_ROOT)/own FLIPPED_DEF=$(WIDE_CHECK_DIR)/flipped_line_buffer.def \
  PLACED_IMAGE=$(WIDE_FLOW_DIR)/place/placed.png ROUTED_IMAGE=$(WIDE_FLOW_DIR)/final/routed.png \
  VIEWS_DIR=$(WIDE_ROOT)/views
WIDE_MAKE = $(MAKE) --no-print-directory $(WIDE_VARIABLES)
WIDE_PLACED_DEF = $(WIDE_FLOW_DIR)/place/$(DESIGN_NAME).def

.PHONY: wide-synth wide-place wide-classes wide-demand wide-picture wide-check-floorplan-fails wide-ci

# SYNTHESIS AND PLACEMENT
wide-synth: $(WIDE_STAMP)
	$(WIDE_MAKE) synth

wide-place: $(WIDE_STAMP)
	$(WIDE_MAKE) place-report
	@cat $(WIDE_FLOW_DIR)/place/timing_summary.txt

# The worst setup path of each class at placement, with ideal clocks.
wide-classes: wide-place
	$(WIDE_MAKE) $(WIDE_FLOW_DIR)/place/path_classes.txt
	@cat $(WIDE_FLOW_DIR)/place/path_classes.txt

# A global route of every net of the placed layout, clock nets included and
# no trees built yet, against the flow's reserves.
WIDE_DEMAND = $(WIDE_FLOW_DIR)/demand/demand.txt
$(WIDE_DEMAND): flow/route_demand.tcl flow/figures.tcl $(WIDE_FLOW_DIR)/place/$(DESIGN_NAME).odb
	@mkdir -p $(@D)
	DEMAND_DB=$(WIDE_FLOW_DIR)/place/$(DESIGN_NAME).odb DEMAND_DIR=$(@D) \
	  $(PNR_RUN) -log $(@D)/demand.log flow/route_demand.tcl > /dev/null

# The gcells over the reserve, drawn over the SRAMs
WIDE_DEMAND_MAP = $(WIDE_FLOW_DIR)/demand/demand_map.png
$(WIDE_DEMAND_MAP): flow/congestion_map.py $(WIDE_DEMAND)
	$(PYTHON) flow/congestion_map.py --def $(WIDE_PLACED_DEF) --lef $(WIDE_LEFS) \
	  --report $(WIDE_FLOW_DIR)/demand/congestion.rpt --out $@

wide-demand: wide-place
	$(WIDE_MAKE) $(WIDE_DEMAND) $(WIDE_DEMAND_MAP)
	@cat $(WIDE_DEMAND)

wide-picture: wide-place
	$(WIDE_MAKE) place-picture

# SRAM CLOCK ADVANCE
# Each SRAM's clock pin against the mean of its capture registers, after
# the tree on the placement estimate and after the ECO stage on the
# extracted wires. A line buffer must arrive ahead by the specification's 0.4 ns
# after OCV at the slow corner.
WIDE_ADVANCE_MINIMUM := 0.4
WIDE_CTS_ADVANCE = $(WIDE_FLOW_DIR)/cts/sram_advance.txt
WIDE_ECO_ADVANCE = $(WIDE_FLOW_DIR)/eco/sram_advance.txt
WIDE_ADVANCE_RUN = ADVANCE_DB=$(1) ADVANCE_SPEF=$(2) ADVANCE_OUT=$(3) SRAM_ADVANCE_MINIMUM=$(4) \
  SRAM_ADVANCE_MASTERS=$(WIDE_LINE_BUFFER) $(PNR_RUN) -log $(basename $(3)).log flow/sram_advance.tcl > /dev/null \
  || { rm -f $(3); exit 1; }

$(WIDE_CTS_ADVANCE): flow/sram_advance.tcl $(WIDE_FLOW_DIR)/cts/$(DESIGN_NAME).odb
	$(call WIDE_ADVANCE_RUN,$(WIDE_FLOW_DIR)/cts/$(DESIGN_NAME).odb,,$@,$(WIDE_ADVANCE_MINIMUM))

WIDE_ECO_SPEF = $(WIDE_FLOW_DIR)/eco/$(DESIGN_NAME)_after_CORNER.spef
$(WIDE_ECO_ADVANCE): flow/sram_advance.tcl $(WIDE_FLOW_DIR)/eco/timing_after_func.txt
	$(call WIDE_ADVANCE_RUN,$(WIDE_FLOW_DIR)/eco/$(DESIGN_NAME).odb,$(WIDE_ECO_SPEF),$@,$(WIDE_ADVANCE_MINIMUM))

.PHONY: wide-cts-advance wide-eco-advance wide-advance-fails

wide-cts-advance: $(WIDE_STAMP)
	$(WIDE_MAKE) $(WIDE_CTS_ADVANCE)
	@cat $(WIDE_CTS_ADVANCE)

wide-eco-advance: $(WIDE_STAMP)
	$(WIDE_MAKE) $(WIDE_ECO_ADVANCE)
	@cat $(WIDE_ECO_ADVANCE)

# With a minimum of 5 ns, which no branch gives, the check must fail.
WIDE_ADVANCE_FAULT = $(WIDE_CHECK_DIR)/sram_advance_5ns.txt
wide-advance-fails: $(WIDE_STAMP)
	@mkdir -p $(WIDE_CHECK_DIR)
	! $(WIDE_MAKE) WIDE_ADVANCE_MINIMUM=5.0 WIDE_CTS_ADVANCE=$(WIDE_ADVANCE_FAULT) $(WIDE_ADVANCE_FAULT) \
	  > $(WIDE_ADVANCE_FAULT).out
	@grep -m1 "CHECK SRAM advance: u_line_buffer.* after OCV, under 5.0 ns" $(basename $(WIDE_ADVANCE_FAULT)).log

# SPARE CELLS
# Release 1.4's rules for its spare plan, run on the derivative's final
# database with the derivative's folders, SRAMs and pictures. The budget
# step takes each unit's reach from the derivative's own setup slack, and
# both modes are timed again at both corners on the extracted wires.
# Two settings differ from release 1.4:
# - The read capture registers are left out of the budget. The 512x64's
#   read leaves them about 0.56 ns, which would give the line-buffer logic
#   no reach, and no fix can stand in front of them anyway.
# - A spare only keeps clear of Metal1 wires, and the router moves Metal2
#   wires off its pins. No earlier release's wires lie under the derivative,
#   and beside the east end of the spine no flop site is clear of Metal2
#   within the window register file's reach.
# The pictures of the layout with spares are committed, as for the
# releases, and drawn again from a newer layout.
WIDE_FINAL_DIR := $(WIDE_ROOT)/final
WIDE_IMAGE := doc/images/routed_2_0.png
WIDE_SPARES_IMAGE := doc/images/spares_2_0.png
WIDE_SPARE_VARIABLES = $(WIDE_VARIABLES) SPARE_ROOT=$(WIDE_ROOT) LOW_POWER_FLOW_DIR=$(WIDE_FLOW_DIR) \
  SPARE_IMAGE=$(WIDE_IMAGE) SPARE_GROUPS_IMAGE=$(WIDE_SPARES_IMAGE) \
  BUDGET_SKIP_SRAM_READS=1 SPARE_LAYERS=Metal1
WIDE_SPARE_MAKE = $(MAKE) --no-print-directory $(WIDE_SPARE_VARIABLES)

.PHONY: wide-spares wide-layout

wide-spares: $(WIDE_STAMP)
	$(WIDE_MAKE) final $(WIDE_CTS_ADVANCE) $(WIDE_ECO_ADVANCE)
	$(WIDE_SPARE_MAKE) $(WIDE_ROOT)/timing/timing_after_shift.txt
	@cat $(WIDE_ROOT)/spare/budget.txt
	@grep "^reach" $(WIDE_ROOT)/spare/groups.txt
	@grep -v "^  " $(WIDE_ROOT)/spare/spare.txt

# The final DEF, GDS, netlist and database with spares, the routed picture
# and the spares by unit, and the timing before and after the spares.
wide-layout: wide-spares
	$(WIDE_SPARE_MAKE) $(WIDE_FINAL_DIR)/$(DESIGN_NAME).gds $(WIDE_FINAL_DIR)/$(DESIGN_NAME).v \
	  $(WIDE_IMAGE) $(WIDE_SPARES_IMAGE)
	@cat $(WIDE_FLOW_DIR)/eco/timing_after_func.txt $(WIDE_FLOW_DIR)/eco/timing_after_shift.txt \
	  | sed 's/^after /eco   /'
	@cat $(WIDE_ROOT)/timing/timing_after_func.txt $(WIDE_ROOT)/timing/timing_after_shift.txt \
	  | sed 's/^after /spare /'

# SLACK AT THE LINE BUFFERS' PINS
# Setup at slow and hold at fast at the worst address, enable, mask and data
# pin of each line buffer (design review, W2), and at its address and data
# pin registers, which the request stage in the centre feeds across the
# corridor (W6), on the extracted wires of the layout with spares. Each
# pattern takes one worst path.
WIDE_SRAM_PINS := $(foreach buffer,0 1 2 3 4 5 6,$(foreach pin,u_memory.u_macro/A_ADDR* u_memory.u_macro/A_MEN \
  u_memory.u_macro/A_WEN u_memory.u_macro/A_REN u_memory.u_macro/A_BM* u_memory.u_macro/A_DIN* address*/D data*/D,\
  u_line_buffer.g_buffer?$(buffer)?.$(pin)))
WIDE_SRAM_INPUTS = $(WIDE_ROOT)/timing/sram_inputs.txt

$(WIDE_SRAM_INPUTS): flow/endpoint_slack.tcl $(WIDE_ROOT)/timing/timing_after_shift.txt
	SLACK_DB=$(WIDE_FINAL_DIR)/$(DESIGN_NAME).odb SLACK_PINS='$(WIDE_SRAM_PINS)' \
	  SLACK_SLOW_SPEF=$(WIDE_ROOT)/timing/$(DESIGN_NAME)_after_slow.spef \
	  SLACK_FAST_SPEF=$(WIDE_ROOT)/timing/$(DESIGN_NAME)_after_fast.spef \
	  $(PNR_RUN) -log $(basename $@).log flow/endpoint_slack.tcl | grep -A80 "^mode" > $@

# Every pin and pin register must keep WIDE_SRAM_INPUT_MINIMUM of setup at
# slow and of hold at fast in functional mode, and a pin that is not timed
# fails.
WIDE_SRAM_INPUT_MINIMUM ?= 0
WIDE_SRAM_INPUT_CHECK = awk -v minimum=$(1) '$$1 == "mode" { mode = $$2 } \
  $$1 ~ /^u_line_buffer/ { for (i = 2; i <= 3; i++) if ($$i !~ /^-?[0-9.]+$$/ || $$i + 0 < minimum) { \
  printf "FAIL SRAM inputs: %s %s in %s: %s, under %s ns\n", $$1, (i == 2 ? "setup" : "hold"), mode, $$i, minimum; \
  failed = 1 } ; pins++ } END { if (pins == 0) { print "FAIL SRAM inputs: no pin read"; exit 1 } \
  if (!failed) printf "PASS SRAM inputs: %d pin groups, at least %s ns\n", pins, minimum; exit failed }' $(WIDE_SRAM_INPUTS)

.PHONY: wide-sram-inputs wide-sram-inputs-fails
wide-sram-inputs: wide-layout
	$(WIDE_SPARE_MAKE) $(WIDE_SRAM_INPUTS)
	@cat $(WIDE_SRAM_INPUTS)
	@$(call WIDE_SRAM_INPUT_CHECK,$(WIDE_SRAM_INPUT_MINIMUM))

# With 0.5 ns asked of every pin, which the SRAMs' hold at fast does not
# give, the check must fail.
wide-sram-inputs-fails: wide-layout
	$(WIDE_SPARE_MAKE) $(WIDE_SRAM_INPUTS)
	! $(call WIDE_SRAM_INPUT_CHECK,0.5) > $(WIDE_CHECK_DIR)/sram_inputs_fails.txt
	@grep -m1 "FAIL SRAM inputs: .*A_.* hold in func: .*, under 0.5 ns" $(WIDE_CHECK_DIR)/sram_inputs_fails.txt

# CHECKS
# The floorplan check must refuse the placed layout with one mirrored line
# buffer turned upright, so that its pins face the core edge or the back of
# another SRAM. The standard fails run turns a 256x64 line buffer, which the
# derivative does not have, so it has a rule of its own here.
WIDE_FLIPPED_DEF = $(WIDE_CHECK_DIR)/flipped_line_buffer.def
wide-check-floorplan-fails: wide-place
	@mkdir -p $(WIDE_CHECK_DIR)
	awk '!done && /$(WIDE_LINE_BUFFER) \+ FIXED/ && / FS ;$$/ { sub(/ FS ;$$/, " N ;"); done = 1 } { print }' \
	  $(WIDE_PLACED_DEF) > $(WIDE_FLIPPED_DEF)
	! $(WIDE_CHECK_FLOORPLAN) --def $(WIDE_FLIPPED_DEF) > $(WIDE_FLIPPED_DEF).log
	@grep FAIL $(WIDE_FLIPPED_DEF).log

# Early sign-off of the synthesized netlist and of the placed DEF, placement
# with its floorplan check and that check's failing run, and equivalence of
# the placed netlist.
wide-ci: $(WIDE_STAMP)
	$(WIDE_MAKE) early-synth place-report check-floorplan signoff-early equiv-place
	$(MAKE) --no-print-directory wide-check-floorplan-fails

# Any target of the standard rules, built for the derivative: make wide-run-TARGET
wide-run-%: $(WIDE_STAMP)
	$(WIDE_MAKE) $*
