# LAYOUT ANALYSES
# Crosstalk, wire current and worst-cycle drop, which sign-off does not
# judge, run on the hand-off views of release 1.5, the 160 MHz grade,
# release 2.0 and release 2.1. Each analysis adds its check and its failing
# run to ANALYSIS_CHECKS and reads the standard variables (VIEWS_DIR,
# FUNC_SDC, SHIFT_SDC, the libraries, OWN_DEF, OWN_DIR, OWN_BENCH), which
# each release's targets below set. The checks list no layout file as a
# prerequisite, so that they never start a layout build: the targets that
# run them build the views first.
ANALYSIS_CHECKS ?=
ANALYSIS_LAYOUT ?= base
ANALYSIS_PENDING := signoff/pending

.PHONY: analyses metal-analyses grade-analyses wide-analyses sized-analyses

# Every check runs, even after one fails. A check that fails while
# signoff/pending lists it (as LAYOUT-analyses/CHECK) is open and does not
# stop the run, but only if it ran to its verdict, which its line
# "SUMMARY CHECK: ..." shows: a listed check that stops on a missing input or
# a crash still fails. A listed check that passes fails too, so that its row
# is removed. Failing runs are never listed.
ANALYSIS_LOGS = $(OWN_DIR)/analyses
analyses:
	@mkdir -p $(ANALYSIS_LOGS)
	@failed=0; \
	for check in $(ANALYSIS_CHECKS); do \
	  key="$(ANALYSIS_LAYOUT)-analyses/$$check"; \
	  log=$(ANALYSIS_LOGS)/$$check.log; \
	  listed=0; grep -q "^$$key " $(ANALYSIS_PENDING) 2>/dev/null && listed=1; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then \
	    cat $$log; \
	    if [ $$listed -eq 1 ]; then echo "FAIL $$key passes but stands in $(ANALYSIS_PENDING)"; failed=1; \
	    else echo "PASS $$key"; fi; \
	  else \
	    cat $$log; \
	    if [ $$listed -eq 1 ] && grep -q "^SUMMARY $$check: " $$log; then \
	      echo "OPEN $$key, listed in $(ANALYSIS_PENDING)"; \
	    elif [ $$listed -eq 1 ]; then echo "FAIL $$key did not run to its verdict"; failed=1; \
	    else echo "FAIL $$key"; failed=1; fi; \
	  fi; \
	done; \
	test $$failed -eq 0

METAL_ANALYSIS = $(LOW_POWER_MAKE) $(METAL_VARIABLES) OWN_BENCH=$(METAL_SRC)/tb/$(DESIGN_NAME)_tb.sv \
  ANALYSIS_LAYOUT=metal
GRADE_ANALYSIS = $(GRADE_MAKE) OWN_BENCH=$(ECO_SRC)/tb/$(DESIGN_NAME)_tb.sv SIM_PERIOD_NS=$(GRADE_PERIOD) \
  ANALYSIS_LAYOUT=grade
WIDE_ANALYSIS = $(WIDE_MAKE) $(WIDE_VIEW_VARIABLES) OWN_BENCH=$(WIDE_SRC)/tb/$(DESIGN_NAME)_tb.sv \
  ANALYSIS_LAYOUT=wide
SIZED_ANALYSIS = $(WIDE_MAKE) $(SIZED_VIEW_VARIABLES) OWN_BENCH=$(WIDE_SRC)/tb/$(DESIGN_NAME)_tb.sv \
  ANALYSIS_LAYOUT=sized

metal-analyses: metal-views
	$(METAL_ANALYSIS) analyses

grade-analyses: grade-views
	$(GRADE_ANALYSIS) analyses

wide-analyses: wide-views
	$(WIDE_ANALYSIS) analyses

sized-analyses: sized-views
	$(SIZED_ANALYSIS) analyses

# One check on one layout, on views already built: make metal-analysis-TARGET
metal-analysis-%:
	$(METAL_ANALYSIS) $*

grade-analysis-%:
	$(GRADE_ANALYSIS) $*

wide-analysis-%:
	$(WIDE_ANALYSIS) $*

sized-analysis-%:
	$(SIZED_ANALYSIS) $*
