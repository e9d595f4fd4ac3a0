# LAYOUT FLOW TO PLACEMENT
# The router's command line comes from tools/tools.mk; OpenROAD stands in
# where that file is not read, and always draws the picture.
PNR ?= openroad
PICTURE ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff

export DESIGN_NAME ?= sagaing_pre
export FLOW_THREADS ?= 4

# KIT
# The views are those that sign-off reads: the flow platform's where it has
# them, else the PDK's.
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_REF)/$(3)/$(1)/$(2))
export TECH_LEF := $(call kit_view,lef,sg13g2_tech.lef,sg13g2_stdcell)
export SC_LEF := $(call kit_view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
export ADDITIONAL_LEFS := $(foreach m,$(FLOW_SRAMS),$(call kit_view,lef,$(m).lef,sg13g2_sram))
export LIB_FILES := $(call kit_view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
  $(foreach m,$(FLOW_SRAMS),$(call kit_view,lib,$(m)_slow_1p08V_125C.lib,sg13g2_sram))

# INPUTS
SYNTH_NETLIST ?= build/flow/synth/$(DESIGN_NAME).v
FUNC_SDC ?= constraints/$(DESIGN_NAME)_func.sdc
export SYNTH_NETLIST FUNC_SDC

# FLOORPLAN
# The core follows from the cell area after scan swap plus the SRAMs, at 54%
# and 1.5:1. CORE_AREA and DIE_AREA ({lx ly ux uy} in um) freeze the outline.
export CORE_UTILIZATION ?= 54
export CORE_WIDTH_RATIO ?= 1.5
export CORE_MARGIN ?= 10
export CORE_AREA ?=
export DIE_AREA ?=
export MACRO_HALO ?= 10
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5

# PLACEMENT
export PLACE_DENSITY ?= 0.62
export SETUP_SLACK_MARGIN ?= 0.0

# STAGES
# The swap comes before the grid, as the swap of flops is not safe on IHP once
# the grid is built.
PNR_RUN = $(PNR) -exit -no_splash -threads $(FLOW_THREADS)
FLOORPLAN_DB := build/flow/floorplan/$(DESIGN_NAME).odb
SWAP_DB := build/flow/scan/$(DESIGN_NAME)_swap.odb
PDN_DB := build/flow/pdn/$(DESIGN_NAME).odb
GLOBAL_DB := build/flow/place/$(DESIGN_NAME)_global.odb
STITCH_DB := build/flow/scan/$(DESIGN_NAME)_stitch.odb
SCAN_CHAINS := build/flow/scan/scan_chains.txt
PLACED_DB := build/flow/place/$(DESIGN_NAME).odb
PLACED_DEF := build/flow/place/$(DESIGN_NAME).def
PLACED_TIMING := build/flow/place/timing_summary.txt
PLACED_IMAGE := doc/images/placed.png

.PHONY: floorplan scan-swap pdn global-place scan-stitch detail-place place-report \
  place-picture check-floorplan check-floorplan-fails signoff-early ci-place

$(FLOORPLAN_DB): flow/floorplan.tcl $(SYNTH_NETLIST) $(FUNC_SDC)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl

$(SWAP_DB) build/flow/scan/$(DESIGN_NAME)_swap.def &: flow/scan_swap.tcl $(FLOORPLAN_DB)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/scan_swap.log flow/scan_swap.tcl

$(PDN_DB): flow/pdn.tcl $(SWAP_DB)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/pdn.log flow/pdn.tcl

$(GLOBAL_DB): flow/global_place.tcl flow/checks.tcl $(PDN_DB)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/global_place.log flow/global_place.tcl

$(STITCH_DB) $(SCAN_CHAINS) &: flow/scan_stitch.tcl flow/checks.tcl $(GLOBAL_DB)
	$(PNR_RUN) -log build/flow/scan/scan_stitch.log flow/scan_stitch.tcl

$(PLACED_DB) $(PLACED_DEF) &: flow/detail_place.tcl flow/checks.tcl $(STITCH_DB)
	$(PNR_RUN) -log build/flow/place/detail_place.log flow/detail_place.tcl

$(PLACED_TIMING): flow/place_report.tcl $(PLACED_DB)
	$(PNR_RUN) -log build/flow/place/place_report.log flow/place_report.tcl

# The picture is committed; make place-picture draws it again.
place-picture: $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(dir $(PLACED_IMAGE))
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PLACED_IMAGE=$(PLACED_IMAGE) \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log build/flow/place/picture.log flow/picture.tcl

floorplan: $(FLOORPLAN_DB)
scan-swap: $(SWAP_DB)
pdn: $(PDN_DB)
global-place: $(GLOBAL_DB)
scan-stitch: $(STITCH_DB)
detail-place: $(PLACED_DEF)
place-report: $(PLACED_TIMING)

# CHECKS
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
  --utilization $(CORE_UTILIZATION) --width-ratio $(CORE_WIDTH_RATIO) \
  --max-routing-layer $(MAX_ROUTING_LAYER) --chains $(SCAN_CHAINS)

check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS)
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF)

# The check must refuse a layout with one line buffer of a facing pair turned
# upright, so that its pins face away from the channel.
FLIPPED_DEF := build/phys_scratch/flipped_line_buffer.def
check-floorplan-fails: $(PLACED_DEF) $(SCAN_CHAINS)
	@mkdir -p $(dir $(FLIPPED_DEF))
	awk '!done && /RM_IHPSG13_1P_256x64_c2_bm_bist \+ FIXED/ && / FS ;$$/ { sub(/ FS ;$$/, " N ;"); done = 1 } { print }' \
	  $(PLACED_DEF) > $(FLIPPED_DEF)
	! $(CHECK_FLOORPLAN) --def $(FLIPPED_DEF) > $(FLIPPED_DEF).log
	@grep FAIL $(FLIPPED_DEF).log

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) --out build/signoff_early

ci-place: $(PLACED_TIMING) check-floorplan check-floorplan-fails signoff-early
	@cat $(PLACED_TIMING)
