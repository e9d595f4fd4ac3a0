# 160 MHZ GRADE
# Release 1.1's function laid out again for clk_core at 160 MHz, on the same
# outline and pins. The RTL is release 1.1's patched copy (eco/eco.mk), each
# mode's constraints are read after the grade's period file, and every stage
# builds under build/grade with the rules of the standard grade. The grade's
# own layout settings stand in GRADE_SETTINGS.
GRADE_ROOT := build/grade
GRADE_FLOW_DIR := $(GRADE_ROOT)/flow
GRADE_SDC := constraints/$(DESIGN_NAME)_160.sdc
GRADE_CONFIG := signoff/$(DESIGN_NAME)_160.toml
GRADE_DESIGN := $(GRADE_ROOT)/design.json
GRADE_PERIOD := 6.25
GRADE_FUNC_SDC := $(GRADE_SDC) $(FUNC_SDC)
GRADE_SHIFT_SDC := $(GRADE_SDC) $(SHIFT_SDC)
GRADE_IMAGE := doc/images/routed_160.png
# The grade takes release 1.1's pins from its committed LEF. Synthesis builds
# paths 10% shorter than the constraints ask, the repairs aim at 0.3 ns of
# setup slack, the pads that even out the clock subtrees stand above the
# coarse gates, and every input's buffer stands at its pin (run record R10).
# GRADE_TRY adds settings for a trial.
GRADE_TRY ?=
GRADE_SETTINGS := PINS_LEF=views/release_1_1/$(DESIGN_NAME).lef SYNTH_DERATE=0.10 SETUP_SLACK_MARGIN=0.3 \
  CTS_PADS_ABOVE_GATES=1 PORT_BUFFERS_AT_PINS=1
GRADE_VARIABLES = FLOW_DIR=$(GRADE_FLOW_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
  FUNC_SDC="$(GRADE_FUNC_SDC)" SHIFT_SDC="$(GRADE_SHIFT_SDC)" SIGNOFF_CONFIG=$(GRADE_CONFIG) \
  SIGNOFF_EARLY_DIR=$(GRADE_ROOT)/signoff_early FLIPPED_DEF=$(GRADE_ROOT)/checks/flipped_line_buffer.def \
  CHECK_DIR=$(GRADE_ROOT)/checks OWN_DIR=$(GRADE_ROOT)/own ROUTED_IMAGE=$(GRADE_IMAGE) \
  PLACED_IMAGE=$(GRADE_ROOT)/placed.png \
  VIEWS_DIR=$(GRADE_ROOT)/views VIEW_MODES="func shift" VIEWS_COMMITTED=views/grade_160 \
  VIEWS_MODEL_BOUNDS=1 VIEW_BOUNDS=1 VIEW_CHECK_DIR=$(GRADE_ROOT)/own/views $(GRADE_SETTINGS) $(GRADE_TRY)
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARIABLES)

.PHONY: grade-design grade-bench grade-synth grade-equiv grade-place grade-paths grade-ci grade-layout grade-views \
  grade-views-update grade-signoff grade-signoff-own grade-picture

# SOURCES
# The bench is release 1.1's, run at the grade's period.
$(GRADE_DESIGN): eco/design_copy.py $(ECO_STAMP)
	@mkdir -p $(@D)
	$(PYTHON) eco/design_copy.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --period $(GRADE_PERIOD) \
	  --sdc $(GRADE_FUNC_SDC) --out $@

grade-design: $(GRADE_DESIGN)

grade-bench: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) --only $(BENCH_CHECKS) --out $(GRADE_ROOT)/signoff_bench

# SYNTHESIS AND PLACEMENT
grade-synth: $(ECO_STAMP)
	$(GRADE_MAKE) synth

grade-equiv: grade-synth
	$(GRADE_MAKE) equiv

grade-place: $(ECO_STAMP)
	$(GRADE_MAKE) place-report
	@cat $(GRADE_FLOW_DIR)/place/timing_summary.txt

# Placement with its checks, the early sign-off of the synthesized netlist
# and of the placed DEF, and equivalence of the placed netlist.
grade-ci: $(ECO_STAMP) $(GRADE_DESIGN)
	$(GRADE_MAKE) early-synth ci-place equiv-place

# LAYOUT
grade-layout: $(ECO_STAMP)
	$(GRADE_MAKE) final

grade-paths: $(ECO_STAMP)
	$(GRADE_MAKE) path-classes

grade-picture: grade-layout
	$(GRADE_MAKE) routed-picture

# HAND-OFF VIEWS
# The grade's models carry the bounds of rst_core_n and of the functional
# scan ports, and the view checks time them as port groups of their own.
grade-views: grade-layout
	$(GRADE_MAKE) views

grade-views-update: grade-layout
	$(GRADE_MAKE) views-update

# SIGN-OFF
# The grade's configuration holds the limits at 160 MHz and release 1.1's
# ports, pins, pin order and outline. The own checks run on the grade's
# views, with release 1.1's bench at the grade's period for the idle ratio.
grade-signoff: grade-views $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_grade
	$(MAKE) --no-print-directory grade-signoff-own

grade-signoff-own: grade-views
	$(GRADE_MAKE) -j1 OWN_BENCH=$(ECO_SRC)/tb/$(DESIGN_NAME)_tb.sv RESET_X_RTL="$(ECO_RTL_FILES)" \
	  SIM_PERIOD_NS=$(GRADE_PERIOD) signoff-own

# Any target of the standard rules, built for the grade: make grade-run-TARGET
grade-run-%: $(ECO_STAMP)
	$(GRADE_MAKE) $*
