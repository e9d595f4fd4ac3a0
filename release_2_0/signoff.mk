# RELEASE 2.0 SIGN-OFF
# The derivative's hand-off layout is its final layout with release 1.4's
# spare plan (make wide-layout), with both modes timed on its extracted
# wires.
WIDE_HANDOFF_DIR := $(WIDE_ROOT)/final
WIDE_HANDOFF_DB := $(WIDE_HANDOFF_DIR)/$(DESIGN_NAME).odb
WIDE_HANDOFF_DEF := $(WIDE_HANDOFF_DIR)/$(DESIGN_NAME).def
WIDE_HANDOFF_GDS := $(WIDE_HANDOFF_DIR)/$(DESIGN_NAME).gds
WIDE_HANDOFF_NETLIST := $(WIDE_HANDOFF_DIR)/$(DESIGN_NAME).v
WIDE_HANDOFF_TIMING := $(WIDE_ROOT)/timing
WIDE_OWN_DIR := $(WIDE_ROOT)/own
WIDE_SIGNOFF_DIR ?= build/signoff_wide

.PHONY: wide-views wide-views-update wide-view-checks wide-signoff wide-signoff-own wide-power-lines wide-demand-routed

# HAND-OFF VIEWS
# The standard rules, pointed at the hand-off layout, with functional and
# shift models that carry the bounds of rst_core_n and the scan ports, as
# since release 1.3. The LEF covers TopMetal1 between the supply straps,
# which the block's grid owns. The view-pin check takes the die from the
# layout.
WIDE_DIE = $(shell awk '/^UNITS DISTANCE/ { units = $$4 } /^DIEAREA/ { print $$3 / units, $$4 / units, \
  $$7 / units, $$8 / units; exit }' $(WIDE_HANDOFF_DEF))
WIDE_VIEW_VARIABLES = VIEWS_DIR=$(WIDE_ROOT)/views VIEWS_SOURCE_DB=$(WIDE_HANDOFF_DB) \
  VIEWS_SOURCE_DEF=$(WIDE_HANDOFF_DEF) VIEWS_SOURCE_NETLIST=$(WIDE_HANDOFF_NETLIST) \
  VIEWS_SOURCE_SLOW_SPEF=$(WIDE_HANDOFF_TIMING)/$(DESIGN_NAME)_after_slow.spef \
  VIEWS_SOURCE_FAST_SPEF=$(WIDE_HANDOFF_TIMING)/$(DESIGN_NAME)_after_fast.spef \
  VIEW_MODES="func shift" VIEWS_MODEL_BOUNDS=1 VIEW_BOUNDS=1 VIEW_CHECK_DIR=$(WIDE_OWN_DIR)/views \
  VIEWS_COMMITTED=views/sagaing_pre_wide VIEWS_SUPPLY_OBSTRUCTION=TopMetal1 \
  OWN_DEF=$(WIDE_HANDOFF_DEF) OWN_GDS=$(WIDE_HANDOFF_GDS) OWN_NETLIST=$(WIDE_HANDOFF_NETLIST) \
  OWN_DIR=$(WIDE_OWN_DIR) CHECK_DIR=$(WIDE_OWN_DIR)/checks DIE_AREA="$(WIDE_DIE)"

wide-views: wide-layout
	$(WIDE_MAKE) $(WIDE_VIEW_VARIABLES) views

# The view checks alone, each with its failing run
wide-view-checks: wide-views
	$(WIDE_MAKE) -k $(WIDE_VIEW_VARIABLES) view-pins view-pins-fails view-sdc view-sdc-fails view-timing view-timing-fails

# The LEF and the models are committed in views/sagaing_pre_wide, where
# sign-off holds them to the ones built here.
wide-views-update: wide-layout
	$(WIDE_MAKE) $(WIDE_VIEW_VARIABLES) views-update

# SIGN-OFF
wide-signoff: wide-views
	$(SIGNOFF) run $(WIDE_CONFIG) $(SIGNOFF_ARGS) --out $(WIDE_SIGNOFF_DIR)
	$(MAKE) --no-print-directory wide-signoff-own

# The standard own checks on the hand-off layout, with the derivative's RTL
# and bench. The outline was derived for the derivative, so its starting
# utilization is held to 54%, counting the spare plan's cells, which the
# scan swap's DEF does not hold yet. Every check runs, even after one fails.
wide-signoff-own: wide-views
	$(WIDE_MAKE) -k -j1 $(WIDE_VIEW_VARIABLES) OWN_BENCH=$(WIDE_SRC)/tb/$(DESIGN_NAME)_tb.sv \
	  RESET_X_RTL="$(WIDE_RTL_FILES)" START_RESERVED_AREA=$(WIDE_SPARE_AREA) signoff-own

# POWER WITH 1024-PIXEL LINES
# Sign-off's power check prices the whole run that it names as the
# workload, SRAMs included. Here it takes the wide_frames run, whose two
# 1024x8 frames fill nearly all of it. The idle ratio stays a figure of the
# sustained workload, as the specification sets it.
WIDE_LINES_DIR := $(WIDE_OWN_DIR)/lines
WIDE_LINES_CONFIG := $(WIDE_LINES_DIR)/$(DESIGN_NAME)_wide_lines.toml
WIDE_LINES_WORKLOAD ?= +test=wide_frames +seed=4
WIDE_LINES_CORES ?= 4

wide-power-lines: wide-layout
	@mkdir -p $(WIDE_LINES_DIR)
	printf 'include = ["%s"]\n\n[power]\nworkload = "%s"\n' $(WIDE_CONFIG) '$(WIDE_LINES_WORKLOAD)' \
	  > $(WIDE_LINES_CONFIG)
	$(SIGNOFF) run $(WIDE_LINES_CONFIG) -j $(WIDE_LINES_CORES) --only power -v --out $(WIDE_SIGNOFF_DIR)_lines \
	  > $(WIDE_LINES_DIR)/signoff.log || { tail -20 $(WIDE_LINES_DIR)/signoff.log; exit 1; }
	@grep "power" $(WIDE_LINES_DIR)/signoff.log

# GLOBAL-ROUTE DEMAND
# A fresh global route of every net of the hand-off layout with the flow's
# reserves, as on releases 1.4 and 1.5.
WIDE_ROUTED_DEMAND := $(WIDE_OWN_DIR)/demand/demand.txt

$(WIDE_ROUTED_DEMAND): flow/route_demand.tcl flow/figures.tcl $(WIDE_HANDOFF_DB)
	@mkdir -p $(@D)
	DEMAND_DB=$(WIDE_HANDOFF_DB) DEMAND_DIR=$(@D) $(PNR_RUN) -log $(@D)/demand.log flow/route_demand.tcl > /dev/null

wide-demand-routed: wide-layout
	$(WIDE_MAKE) $(WIDE_ROUTED_DEMAND)
	@cat $(WIDE_ROUTED_DEMAND)
