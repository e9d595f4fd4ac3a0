# LAYOUT ANALYSES
# Crosstalk, wire current and worst-cycle drop, which sign-off does not
# judge, run on the hand-off views of release 1.5, the 160 MHz grade and
# release 2.0. Each analysis adds its check and its failing run to
# ANALYSIS_CHECKS and reads the standard variables (VIEWS_DIR, FUNC_SDC,
# SHIFT_SDC, the libraries, OWN_DEF, OWN_DIR, OWN_BENCH), which each
# release's targets below set. The checks list no layout file as a
# prerequisite, so that they never start a layout build: the targets that
# run them build the views first.
ANALYSIS_CHECKS ?=

.PHONY: analyses metal-analyses grade-analyses wide-analyses

# Every check runs, even after one fails.
analyses:
	$(MAKE) -k -j1 --no-print-directory $(ANALYSIS_CHECKS)

METAL_ANALYSIS = $(LOW_POWER_MAKE) $(METAL_VARIABLES) OWN_BENCH=$(METAL_SRC)/tb/$(DESIGN_NAME)_tb.sv
GRADE_ANALYSIS = $(GRADE_MAKE) OWN_BENCH=$(ECO_SRC)/tb/$(DESIGN_NAME)_tb.sv SIM_PERIOD_NS=$(GRADE_PERIOD)
WIDE_ANALYSIS = $(WIDE_MAKE) $(WIDE_VIEW_VARIABLES) OWN_BENCH=$(WIDE_SRC)/tb/$(DESIGN_NAME)_tb.sv

metal-analyses: metal-views
	$(METAL_ANALYSIS) analyses

grade-analyses: grade-views
	$(GRADE_ANALYSIS) analyses

wide-analyses: wide-views
	$(WIDE_ANALYSIS) analyses

# One check on one layout, on views already built: make metal-analysis-TARGET
metal-analysis-%:
	$(METAL_ANALYSIS) $*

grade-analysis-%:
	$(GRADE_ANALYSIS) $*

wide-analysis-%:
	$(WIDE_ANALYSIS) $*
