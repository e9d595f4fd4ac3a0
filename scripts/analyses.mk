# LAYOUT ANALYSES
# Crosstalk, wire current and worst-cycle drop, which sign-off does not
# judge, run on the hand-off views of release 1.5, the 160 MHz grade,
# releases 2.0 and 2.1, and releases 1.6, 1.2 and 2.2. Each analysis adds its check and its failing
# run to ANALYSIS_CHECKS and reads the standard variables (VIEWS_DIR,
# FUNC_SDC, SHIFT_SDC, the libraries, OWN_DEF, OWN_DIR, OWN_BENCH), which
# each release's targets below set. The checks list no layout file as a
# prerequisite, so that they never start a layout build: the targets that
# run them build the views first.
ANALYSIS_CHECKS ?=
ANALYSIS_LAYOUT ?= base
ANALYSIS_PENDING := signoff/pending

.PHONY: analyses metal-analyses grade-analyses wide-analyses sized-analyses sync-analyses grade-sync-analyses \
  wide-sync-analyses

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
SYNC_ANALYSIS = $(LOW_POWER_MAKE) $(SYNC_VARIABLES) OWN_BENCH=$(SYNC_SRC)/tb/$(DESIGN_NAME)_tb.sv \
  ANALYSIS_LAYOUT=sync CROSSTALK_PARENT=$(METAL_ROOT)/own/crosstalk/report.txt \
  CROSSTALK_NAME="release 1.6" CROSSTALK_PARENT_NAME="release 1.5"
GRADE_SYNC_ANALYSIS = $(GRADE_MAKE) $(GRADE_SYNC_VIEW_VARIABLES) OWN_BENCH=$(GRADE_SYNC_SRC)/tb/$(DESIGN_NAME)_tb.sv \
  SIM_PERIOD_NS=$(GRADE_PERIOD) ANALYSIS_LAYOUT=grade-sync CROSSTALK_PARENT=$(GRADE_ROOT)/own/crosstalk/report.txt \
  CROSSTALK_NAME="release 1.2" CROSSTALK_PARENT_NAME="the grade"
WIDE_SYNC_ANALYSIS = $(WIDE_MAKE) $(WIDE_SYNC_VIEW_VARIABLES) OWN_BENCH=$(WIDE_SYNC_SRC)/tb/$(DESIGN_NAME)_tb.sv \
  ANALYSIS_LAYOUT=wide-sync CROSSTALK_PARENT=$(SIZED_OWN_DIR)/crosstalk/report.txt \
  CROSSTALK_NAME="release 2.2" CROSSTALK_PARENT_NAME="release 2.1"

metal-analyses: metal-views
	$(METAL_ANALYSIS) analyses

grade-analyses: grade-views
	$(GRADE_ANALYSIS) analyses

wide-analyses: wide-views
	$(WIDE_ANALYSIS) analyses

sized-analyses: sized-views
	$(SIZED_ANALYSIS) analyses

sync-analyses: sync-views
	$(SYNC_ANALYSIS) analyses

grade-sync-analyses: grade-sync-views
	$(GRADE_SYNC_ANALYSIS) analyses

wide-sync-analyses: wide-sync-views
	$(WIDE_SYNC_ANALYSIS) analyses

# One check on one layout, on views already built: make metal-analysis-TARGET
metal-analysis-%:
	$(METAL_ANALYSIS) $*

grade-analysis-%:
	$(GRADE_ANALYSIS) $*

wide-analysis-%:
	$(WIDE_ANALYSIS) $*

sized-analysis-%:
	$(SIZED_ANALYSIS) $*

sync-analysis-%:
	$(SYNC_ANALYSIS) $*

grade-sync-analysis-%:
	$(GRADE_SYNC_ANALYSIS) $*

wide-sync-analysis-%:
	$(WIDE_SYNC_ANALYSIS) $*
