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
ANALYSIS_LAYOUT ?= base
ANALYSIS_PENDING := signoff/pending

.PHONY: analyses metal-analyses grade-analyses wide-analyses

# Every check runs, even after one fails. A check that fails while
# signoff/pending lists it (as LAYOUT-analyses/CHECK) is open and does not
# stop the run; a listed check that passes fails, so that its row is
# removed. Failing runs are never listed.
analyses:
	@failed=0; \
	for check in $(ANALYSIS_CHECKS); do \
	  key="$(ANALYSIS_LAYOUT)-analyses/$$check"; \
	  listed=0; grep -q "^$$key " $(ANALYSIS_PENDING) 2>/dev/null && listed=1; \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ $$listed -eq 1 ]; then echo "FAIL $$key passes but stands in $(ANALYSIS_PENDING)"; failed=1; \
	    else echo "PASS $$key"; fi; \
	  elif [ $$listed -eq 1 ]; then echo "OPEN $$key, listed in $(ANALYSIS_PENDING)"; \
	  else echo "FAIL $$key"; failed=1; fi; \
	done; \
	test $$failed -eq 0

METAL_ANALYSIS = $(LOW_POWER_MAKE) $(METAL_VARIABLES) OWN_BENCH=$(METAL_SRC)/tb/$(DESIGN_NAME)_tb.sv \
  ANALYSIS_LAYOUT=metal
GRADE_ANALYSIS = $(GRADE_MAKE) OWN_BENCH=$(ECO_SRC)/tb/$(DESIGN_NAME)_tb.sv SIM_PERIOD_NS=$(GRADE_PERIOD) \
  ANALYSIS_LAYOUT=grade
WIDE_ANALYSIS = $(WIDE_MAKE) $(WIDE_VIEW_VARIABLES) OWN_BENCH=$(WIDE_SRC)/tb/$(DESIGN_NAME)_tb.sv \
  ANALYSIS_LAYOUT=wide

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
