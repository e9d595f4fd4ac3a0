# RELEASE 1.3
# Release 1.1's function at 140 MHz with less power, on the same outline and
# pins. The RTL is release 1.1's patched copy with the changes of
# eco/release_1_3.patch on top, the bench is release 1.1's, and every stage
# builds under build/release_1_3 with the rules of the standard grade. The
# release's own layout settings stand in LOW_POWER_SETTINGS.
LOW_POWER_ROOT := build/release_1_3
LOW_POWER_PATCH := eco/release_1_3.patch
LOW_POWER_SRC := $(LOW_POWER_ROOT)/src
LOW_POWER_STAMP := $(LOW_POWER_SRC)/applied.txt
LOW_POWER_DESIGN := $(LOW_POWER_ROOT)/design.json
LOW_POWER_RTL_FILES := $(addprefix $(LOW_POWER_SRC)/,$(RTL_FILES))
LOW_POWER_FLOW_DIR := $(LOW_POWER_ROOT)/flow
LOW_POWER_CONFIG := signoff/$(DESIGN_NAME)_lp.toml
LOW_POWER_IMAGE := doc/images/routed_1_3.png
# The release takes release 1.1's pins from its committed LEF, and every
# input's buffer stands at its pin. Each leaf cluster of the clock trees is
# driven by an sg13g2_buf_2, and leaf nets whose registers come over 0.07 ns
# ahead of the mean get a pad (run record R11). LOW_POWER_TRY adds settings
# for a trial.
LOW_POWER_TRY ?=
LOW_POWER_SETTINGS := PINS_LEF=views/release_1_1/$(DESIGN_NAME).lef PORT_BUFFERS_AT_PINS=1 \
  CTS_LEAF_BUFFER=sg13g2_buf_2 CTS_PAD_EARLY_LEAVES=0.07
LOW_POWER_VARIABLES = FLOW_DIR=$(LOW_POWER_FLOW_DIR) RTL_FILES="$(LOW_POWER_RTL_FILES)" \
  SIGNOFF_CONFIG=$(LOW_POWER_CONFIG) SIGNOFF_EARLY_DIR=$(LOW_POWER_ROOT)/signoff_early \
  FLIPPED_DEF=$(LOW_POWER_ROOT)/checks/flipped_line_buffer.def \
  CHECK_DIR=$(LOW_POWER_ROOT)/checks OWN_DIR=$(LOW_POWER_ROOT)/own ROUTED_IMAGE=$(LOW_POWER_IMAGE) \
  PLACED_IMAGE=$(LOW_POWER_ROOT)/placed.png \
  VIEWS_DIR=$(LOW_POWER_ROOT)/views VIEW_MODES="func shift" VIEWS_COMMITTED=views/release_1_3 \
  VIEWS_MODEL_BOUNDS=1 VIEW_BOUNDS=1 VIEW_CHECK_DIR=$(LOW_POWER_ROOT)/own/views $(LOW_POWER_SETTINGS) \
  $(LOW_POWER_TRY)
LOW_POWER_MAKE = $(MAKE) --no-print-directory $(LOW_POWER_VARIABLES)

.PHONY: lp-source lp-bench lp-synth lp-equiv lp-equiv-1-1 lp-place lp-ci lp-layout lp-views lp-views-update lp-signoff \
  lp-signoff-own lp-picture

# SOURCES
# The patch applies to release 1.1's patched copy, so the bench is release
# 1.1's as it stands.
$(LOW_POWER_STAMP) $(LOW_POWER_DESIGN) &: $(LOW_POWER_PATCH) eco/design_copy.py $(ECO_STAMP)
	rm -rf $(LOW_POWER_SRC)
	mkdir -p $(LOW_POWER_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(LOW_POWER_SRC)/
	patch -s -d $(LOW_POWER_SRC) -p1 < $(LOW_POWER_PATCH)
	$(PYTHON) eco/design_copy.py --design $(LOW_POWER_SRC)/design.json --root $(LOW_POWER_SRC) --out $(LOW_POWER_DESIGN)
	sha256sum $(LOW_POWER_PATCH) > $(LOW_POWER_STAMP)

lp-source: $(LOW_POWER_STAMP)

lp-bench: $(LOW_POWER_STAMP)
	$(SIGNOFF) run $(LOW_POWER_CONFIG) --only $(BENCH_CHECKS) --out $(LOW_POWER_ROOT)/signoff_bench

# SYNTHESIS AND PLACEMENT
lp-synth: $(LOW_POWER_STAMP)
	$(LOW_POWER_MAKE) synth

lp-equiv: lp-synth
	$(LOW_POWER_MAKE) equiv

# EQUIVALENCE WITH RELEASE 1.1
# The calibration table gets new registers, which its own proof covers
# (release_1_3/proof.mk). Everything else keeps release 1.1's registers: the
# release's RTL with release 1.1's calibration table is synthesized and
# proved equal to release 1.1's netlist from a reset on, with the new clock
# gates of the position counters and frame size in.
LOW_POWER_OUTSIDE := $(LOW_POWER_ROOT)/outside
LOW_POWER_OUTSIDE_RTL := $(subst $(LOW_POWER_SRC)/rtl/cal_table.sv,$(ECO_SRC)/rtl/cal_table.sv,$(LOW_POWER_RTL_FILES))
LOW_POWER_OUTSIDE_NETLIST := $(LOW_POWER_OUTSIDE)/synth/$(DESIGN_NAME).v

$(LOW_POWER_OUTSIDE_NETLIST): SYNTH_DIR = $(LOW_POWER_OUTSIDE)/synth
$(LOW_POWER_OUTSIDE_NETLIST): RTL_FILES = $(LOW_POWER_OUTSIDE_RTL)
$(LOW_POWER_OUTSIDE_NETLIST): $(LOW_POWER_STAMP) $(ECO_STAMP) $(FUNC_SDC) $(SYNTH_SCRIPTS)
	@mkdir -p $(LOW_POWER_OUTSIDE)/synth
	@rm -f $@
	$(SYNTH_RUN)

lp-equiv-1-1: RTL_FILES = $(LOW_POWER_OUTSIDE_RTL)
lp-equiv-1-1: $(LOW_POWER_OUTSIDE_NETLIST) $(ECO_SYNTH_NETLIST) $(EQUIV_SCRIPTS)
	$(call EQUIV_RESET_RUN,$(ECO_SYNTH_NETLIST),$(LOW_POWER_OUTSIDE_NETLIST),$(LOW_POWER_OUTSIDE)/equiv)

lp-place: $(LOW_POWER_STAMP)
	$(LOW_POWER_MAKE) place-report
	@cat $(LOW_POWER_FLOW_DIR)/place/timing_summary.txt

# Placement with its checks, the early sign-off of the synthesized netlist
# and of the placed DEF, and equivalence of the placed netlist.
lp-ci: $(LOW_POWER_STAMP)
	$(LOW_POWER_MAKE) early-synth ci-place equiv-place

# LAYOUT
lp-layout: $(LOW_POWER_STAMP)
	$(LOW_POWER_MAKE) final

lp-picture: lp-layout
	$(LOW_POWER_MAKE) routed-picture

# HAND-OFF VIEWS
lp-views: lp-layout
	$(LOW_POWER_MAKE) views

lp-views-update: lp-layout
	$(LOW_POWER_MAKE) views-update

# SIGN-OFF
# The own checks run on the release's views, with release 1.1's bench for
# the idle ratio. The proof of the calibration table and the equivalence
# with release 1.1 follow.
lp-signoff: lp-views
	$(SIGNOFF) run $(LOW_POWER_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_lp
	$(MAKE) --no-print-directory lp-signoff-own
	$(MAKE) --no-print-directory lp-proof lp-equiv-1-1

# The outline is release 1.1's, fixed at the RTL freeze, so the starting
# utilization is reported against it and not held to 54%.
lp-signoff-own: lp-views
	$(LOW_POWER_MAKE) -j1 OWN_BENCH=$(LOW_POWER_SRC)/tb/$(DESIGN_NAME)_tb.sv RESET_X_RTL="$(LOW_POWER_RTL_FILES)" \
	  START_UTIL_CHECKS=start-util-report signoff-own

# Any target of the standard rules, built for release 1.3: make lp-run-TARGET
lp-run-%: $(LOW_POWER_STAMP)
	$(LOW_POWER_MAKE) $*
