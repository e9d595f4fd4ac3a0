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
SYNTH_NETLIST ?= $(FLOW_DIR)/synth/$(DESIGN_NAME).v
FUNC_SDC ?= constraints/$(DESIGN_NAME)_func.sdc
export SYNTH_NETLIST FUNC_SDC

# FLOORPLAN
# The core follows from the cell area after scan swap plus the SRAMs, at 54%
# and 1.5:1. The outline was derived so from the netlist of the RTL freeze
# (588,212 um2 of cells and 701,752 um2 of SRAMs) and is fixed here; clear
# CORE_AREA and DIE_AREA ({lx ly ux uy} in um) to derive it again.
export CORE_UTILIZATION ?= 54
export CORE_WIDTH_RATIO ?= 1.5
export CORE_MARGIN ?= 10
export CORE_AREA ?= 10.08 11.34 1903.20 1273.86
export DIE_AREA ?= 0 0 1913.28 1285.20
export MACRO_HALO ?= 10
# A hand-off LEF whose pins the floorplan takes over (none in the standard
# grade, whose pins the placer of pins sets).
export PINS_LEF ?=
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5

# PLACEMENT
# Below the stock density, so that the logic west of the channel mouths leaves
# room for the routes that turn there.
export PLACE_DENSITY ?= 0.59
export PLACE_TIMING_DRIVEN ?= 1
# Registers and clock gates that start beside the east pins (none in the
# standard grade), the port for those without a pin bit, and the fill of
# their rows.
export PLACE_EAST_CELLS ?=
# Cell density in percent in front of the middle channel's mouth, and the
# depth of that area (0: none, as in the standard grade).
export PLACE_MOUTH_DENSITY ?= 0
export PLACE_MOUTH_DEPTH ?= 400
export PLACE_EAST_ANCHOR ?= m_axis_tready
export PLACE_EAST_FILL ?= 0.6
# Gates that feed one SRAM's registers alone held behind them (0: free, as
# in the released layouts).
export PLACE_SRAM_GATES ?= 0
# Placement judges its routes against the router's reserves (0: against
# every track, as in the released layouts).
export PLACE_ROUTE_RESERVE ?= 0
# The line buffers' read multiplexer: empty sites beside each of its gates
# and a band across the centre gap that holds it ("low high" in um), in
# global placement (0 and empty: free, as in the released layouts).
export PLACE_READ_MUX_PADDING ?= 0
export PLACE_READ_MUX_BAND ?=
export PLACE_READ_MUX_WEST ?=
export PLACE_READ_MUX_MASTER ?= RM_IHPSG13_1P_512x64_c2_bm_bist
export SETUP_SLACK_MARGIN ?= 0.0

# STAGES
# The swap comes before the grid, as the swap of flops is not safe on IHP once
# the grid is built.
PNR_RUN = $(PNR) -exit -no_splash -threads $(FLOW_THREADS)
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(DESIGN_NAME).odb
SWAP_DB := $(FLOW_DIR)/scan/$(DESIGN_NAME)_swap.odb
PDN_DB := $(FLOW_DIR)/pdn/$(DESIGN_NAME).odb
GLOBAL_DB := $(FLOW_DIR)/place/$(DESIGN_NAME)_global.odb
STITCH_DB := $(FLOW_DIR)/scan/$(DESIGN_NAME)_stitch.odb
SCAN_CHAINS := $(FLOW_DIR)/scan/scan_chains.txt
PLACED_DB := $(FLOW_DIR)/place/$(DESIGN_NAME).odb
PLACED_DEF := $(FLOW_DIR)/place/$(DESIGN_NAME).def
PLACED_TIMING := $(FLOW_DIR)/place/timing_summary.txt
PLACED_IMAGE := doc/images/placed.png

.PHONY: floorplan scan-swap pdn global-place scan-stitch detail-place place-report \
  place-picture check-floorplan check-floorplan-fails signoff-early ci-place

# A layout with a floorplan of its own names its script here.
FLOORPLAN_TCL ?= flow/floorplan.tcl

$(FLOORPLAN_DB): $(FLOORPLAN_TCL) $(SYNTH_NETLIST) $(FUNC_SDC) $(PINS_LEF)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/floorplan.log $(FLOORPLAN_TCL)

$(SWAP_DB) $(FLOW_DIR)/scan/$(DESIGN_NAME)_swap.def &: flow/scan_swap.tcl $(FLOORPLAN_DB)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/scan_swap.log flow/scan_swap.tcl

$(PDN_DB): flow/pdn.tcl $(SWAP_DB)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/pdn.log flow/pdn.tcl

$(GLOBAL_DB): flow/global_place.tcl flow/checks.tcl $(PDN_DB)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/global_place.log flow/global_place.tcl

$(STITCH_DB) $(SCAN_CHAINS) &: flow/scan_stitch.tcl flow/checks.tcl $(GLOBAL_DB)
	$(PNR_RUN) -log $(FLOW_DIR)/scan/scan_stitch.log flow/scan_stitch.tcl

$(PLACED_DB) $(PLACED_DEF) &: flow/detail_place.tcl flow/checks.tcl $(STITCH_DB)
	$(PNR_RUN) -log $(FLOW_DIR)/place/detail_place.log flow/detail_place.tcl

$(PLACED_TIMING): flow/place_report.tcl $(PLACED_DB)
	$(PNR_RUN) -log $(FLOW_DIR)/place/place_report.log flow/place_report.tcl

# The picture is committed; make place-picture draws it again.
place-picture: $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(dir $(PLACED_IMAGE))
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PLACED_IMAGE=$(PLACED_IMAGE) \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_DIR)/place/picture.log flow/picture.tcl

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

SIGNOFF_EARLY_DIR ?= build/signoff_early
signoff-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_EARLY_DIR)

ci-place: $(PLACED_TIMING) check-floorplan check-floorplan-fails signoff-early
	@cat $(PLACED_TIMING)

# LAYOUT FLOW FROM THE CLOCK TREE
# The stages from here on time the slow and the fast corner together. The
# SRAM views come from the PDK, because the platform's copy of the 256x64
# view quotes the output capacitance limit as a string.
KIT_SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib
export SLOW_LIB_FILES := $(call kit_view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
  $(foreach m,$(FLOW_SRAMS),$(KIT_SRAM_LIB)/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES := $(call kit_view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
  $(foreach m,$(FLOW_SRAMS),$(KIT_SRAM_LIB)/$(m)_fast_1p32V_m55C.lib)

# CLOCK TREE
# Clusters of 8 keep the leaves within the library's fanout limit. The
# trunk's buffers stand at most CTS_BUF_DISTANCE apart. The SRAM branches
# may take longer steps, so that they reach the SRAMs in fewer stages and
# well ahead of the registers. Pads of CTS_PAD_CELL even out the subtrees
# below the taps.
export CTS_CLUSTER_SIZE ?= 8
export CTS_BUF_DISTANCE ?= 200
export CTS_SRAM_BUF_DISTANCE ?= 600
export CTS_PAD_CELL ?= sg13g2_buf_2
export CTS_PAD_STEP ?= 0.1
# Leaf nets whose registers come more than this ahead of the mean get a pad
# (ns at the slow corner; 0: none).
export CTS_PAD_EARLY_LEAVES ?= 0
# Pads again on the global routes (0: only after the tree).
export CTS_REPAD_ON_ROUTES ?= 0
# Pads below the coarse gates, where they are gated with their unit; above
# them, a gate's enable gets the pads' time.
export CTS_PADS_ABOVE_GATES ?= 0
# Input buffers placed at their pins, not by the legalizer alone.
export PORT_BUFFERS_AT_PINS ?= 0
# Cells that the trees below the taps may use and the cell that drives each
# leaf cluster (empty: the libraries' own choice), and the largest span of a
# leaf cluster in um (0: no limit).
export CTS_BUFFERS ?=
export CTS_LEAF_BUFFER ?=
export CTS_CLUSTER_DIAMETER ?= 0
# After the repairs, cells on paths with slack beyond RECOVER_POWER_MARGIN
# give it back for power, on RECOVER_POWER percent of those paths (0: off).
export RECOVER_POWER ?= 0
export RECOVER_POWER_MARGIN ?= 0.3
export HOLD_SLACK_MARGIN ?= 0.03
export SRAM_HOLD_MARGIN ?= 0.1
# Sign-off extracts the slow corner with the largest wire capacitance, some
# 10% above the flow's estimate: the repairs keep 15% of each load limit.
export REPAIR_CAP_MARGIN ?= 15

# The router's own options for the tree builder and the repairs come from
# tools/tools.mk; with none, the stages run on OpenROAD's options alone.
export CTS_FIRST_TREE_OPTIONS ?=
export CTS_TREE_OPTIONS ?=
export REPAIR_TOOL_OPTIONS ?=
# Settings of the router's own that steer its steps, read by every stage
# from global placement on (none in the standard grade).
export TOOL_SETTINGS ?=

CTS_DB := $(FLOW_DIR)/cts/$(DESIGN_NAME).odb

.PHONY: cts

$(CTS_DB): flow/cts.tcl flow/figures.tcl flow/checks.tcl $(PLACED_DB)
	@mkdir -p $(@D)
	$(PNR_RUN) -log $(@D)/cts.log flow/cts.tcl

cts: $(CTS_DB)

# ROUTING
# The router runs on ROUTE_THREADS threads, a fixed count, so that its runs
# repeat exactly. The layer reserves keep room for pin access on Metal2 and
# Metal3 during global routing.
ROUTE_THREADS ?= 8
export GRT_ADJUST_METAL2 ?= 0.65
export GRT_ADJUST_METAL3 ?= 0.5
export GRT_ADJUST_UPPER ?= 0.15
export ANTENNA_RATIO_MARGIN ?= 10
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

GLOBAL_ROUTE_DB := $(FLOW_DIR)/route/$(DESIGN_NAME)_global.odb
ROUTED_DB := $(FLOW_DIR)/route/$(DESIGN_NAME).odb
ROUTED_DEF := $(FLOW_DIR)/route/$(DESIGN_NAME).def

.PHONY: global-route route

$(GLOBAL_ROUTE_DB): flow/global_route.tcl flow/figures.tcl flow/checks.tcl $(CTS_DB)
	@mkdir -p $(@D)
	$(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(@D)/global_route.log flow/global_route.tcl

$(ROUTED_DB) $(ROUTED_DEF) &: flow/detail_route.tcl flow/figures.tcl flow/checks.tcl $(GLOBAL_ROUTE_DB)
	$(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(FLOW_DIR)/route/detail_route.log flow/detail_route.tcl

global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTED_DEF)

# ECO
# Timing on the extracted wires of the routed layout, in both modes at both
# corners, then repairs with legal placement changes and an incremental
# route where setup, hold or a limit needs them, then the same timing on the
# result. Functional and metal-only changes later enter at this stage. The
# capacitance of each corner is scaled as sign-off scales it.
export ECO_SLOW_CAP_SCALE ?= 1.12
export ECO_FAST_CAP_SCALE ?= 0.88
ECO_DIR := $(FLOW_DIR)/eco
ECO_DB := $(ECO_DIR)/$(DESIGN_NAME).odb
ECO_DEF := $(ECO_DIR)/$(DESIGN_NAME).def
ECO_SPEFS := $(ECO_DIR)/$(DESIGN_NAME)_after_slow.spef $(ECO_DIR)/$(DESIGN_NAME)_after_fast.spef
ECO_TIMING = ECO_TAG=$(1) ECO_MODE=$(2) ECO_DB=$(3) ECO_EXTRACT=$(4) SHIFT_SDC="$(SHIFT_SDC)" \
  $(PNR_RUN) -log $(ECO_DIR)/timing_$(1)_$(2).log flow/eco_timing.tcl > /dev/null

.PHONY: eco

$(ECO_DIR)/timing_before_func.txt: flow/eco_timing.tcl flow/figures.tcl $(FUNC_SDC) $(ROUTED_DB)
	@mkdir -p $(ECO_DIR)
	$(call ECO_TIMING,before,func,$(ROUTED_DB),1)

$(ECO_DIR)/timing_before_shift.txt: $(SHIFT_SDC) $(ECO_DIR)/timing_before_func.txt
	$(call ECO_TIMING,before,shift,$(ROUTED_DB),0)

$(ECO_DB) $(ECO_DEF) $(ECO_DIR)/eco.txt &: flow/eco.tcl flow/figures.tcl flow/checks.tcl \
    $(ECO_DIR)/timing_before_func.txt
	$(PNR) -exit -no_splash -threads $(ROUTE_THREADS) -log $(ECO_DIR)/eco.log flow/eco.tcl

$(ECO_DIR)/timing_after_func.txt $(ECO_SPEFS) &: $(ECO_DB)
	$(call ECO_TIMING,after,func,$(ECO_DB),1)

$(ECO_DIR)/timing_after_shift.txt: $(SHIFT_SDC) $(ECO_DIR)/timing_after_func.txt
	$(call ECO_TIMING,after,shift,$(ECO_DB),0)

eco: $(ECO_DIR)/timing_before_shift.txt $(ECO_DIR)/timing_after_shift.txt
	@cat $(ECO_DIR)/timing_before_func.txt $(ECO_DIR)/timing_before_shift.txt $(ECO_DIR)/eco.txt \
	  $(ECO_DIR)/timing_after_func.txt $(ECO_DIR)/timing_after_shift.txt

# PATH CLASSES
# The worst setup path of each class at the slow corner, split into cells,
# wires, SRAM access, setup, uncertainty and clock arrivals: on the placed
# database with ideal clocks, and on the repaired one with its trees and
# extracted wires.
PATHS_RUN = PATHS_DB=$(1) PATHS_SPEF=$(2) PATHS_OUT=$(3) $(PNR_RUN) -log $(basename $(3)).log \
  flow/path_classes.tcl > /dev/null
PLACED_CLASSES := $(FLOW_DIR)/place/path_classes.txt
ROUTED_CLASSES := $(ECO_DIR)/path_classes.txt

.PHONY: path-classes

$(PLACED_CLASSES): flow/path_classes.tcl flow/checks.tcl $(PLACED_DB)
	$(call PATHS_RUN,$(PLACED_DB),,$@)

$(ROUTED_CLASSES): flow/path_classes.tcl flow/checks.tcl $(ECO_DIR)/timing_after_func.txt
	$(call PATHS_RUN,$(ECO_DB),$(ECO_DIR)/$(DESIGN_NAME)_after_slow.spef,$@)

path-classes: $(PLACED_CLASSES) $(ROUTED_CLASSES)
	@cat $^

# FINAL VIEWS
# KLayout streams the routed DEF with the kit's LEF and merges the cells'
# GDS. Its technology and layer map are the flow platform's.
KLAYOUT ?= klayout
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_NAME).gds
FINAL_LEF := $(FINAL_DIR)/$(DESIGN_NAME).lef
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN_NAME).v
ROUTED_IMAGE := doc/images/routed.png
GDS_FILES := $(call kit_view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) \
  $(foreach m,$(FLOW_SRAMS),$(call kit_view,gds,$(m).gds,sg13g2_sram))
# The SRAMs' GDS holds empty placeholders for parts of their bit cell array.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_.*

.PHONY: final routed-picture

$(FINAL_DEF) $(FINAL_LEF) $(FINAL_NETLIST) &: flow/final.tcl $(ECO_DB)
	@mkdir -p $(FINAL_DIR)
	$(PNR_RUN) -log $(FINAL_DIR)/final.log flow/final.tcl

$(FINAL_GDS): flow/gds_merge.py $(FINAL_DEF)
	$(KLAYOUT) -zz -rd def_file=$(FINAL_DEF) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(DESIGN_NAME) -rd out_file=$@ \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/gds_merge.py > $(FINAL_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -2 $(FINAL_DIR)/gds_merge.log

# The picture is committed, and drawn again from a newer layout.
routed-picture: $(ROUTED_IMAGE)

$(ROUTED_IMAGE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(dir $(ROUTED_IMAGE))
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FINAL_DEF) PLACED_IMAGE=$(ROUTED_IMAGE) \
	  $(PICTURE) -exit -no_splash -threads $(FLOW_THREADS) -log $(FINAL_DIR)/picture.log flow/picture.tcl

final: eco $(FINAL_GDS) $(FINAL_LEF) $(FINAL_NETLIST) $(ROUTED_IMAGE)

# SIGN-OFF
# Every release is built from this checkout, and every layout, with the
# derivative's views that are not committed, must keep the SHA-256 of the
# run that signed it off (runs/layouts.sha256). Release 1.4, which release
# 1.5 keeps as its base layers, and release 1.5 are signed off again with
# the project's own checks, and the wide-line derivative, a macro of its
# own, with its whole sign-off and own checks, its reason run, its
# random-start sweep and its mutants, and release 2.1, its sizing fix, with
# its sign-off, own checks and the size stage's failing run. Releases 1.6,
# 2.2 and 1.2 follow, each with its sign-off, own checks, bench reason run
# and the gate-level reset sweep, release 1.6 with the failing runs of its
# edit commands and of the sweep. Last come the crosstalk, wire-current and
# worst-cycle drop analyses of releases 1.5, 2.0, 2.1, 1.6, 2.2 and 1.2 and
# of the grade (scripts/analyses.mk). make signoff-every signs off every
# configuration again, in about four and a half hours.
.PHONY: signoff signoff-every signoff-route layout-hashes
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and --release adds the
# release bars.
SIGNOFF_ARGS ?=
LAYOUT_HASHES := runs/layouts.sha256

signoff: final
	$(MAKE) --no-print-directory eco-layout grade-layout spare-layout metal-layout wide-views sized-views
	$(MAKE) --no-print-directory sync-views wide-sync-views grade-sync-views
	sha256sum -c $(LAYOUT_HASHES)
	$(MAKE) --no-print-directory spare-signoff
	$(MAKE) --no-print-directory metal-signoff metal-reason
	$(MAKE) --no-print-directory -j2 metal-mutants
	$(MAKE) --no-print-directory wide-signoff wide-power-lines wide-demand-routed
	$(MAKE) --no-print-directory wide-eco-advance wide-advance-fails wide-sram-inputs wide-sram-inputs-fails
	$(MAKE) --no-print-directory wide-reason wide-reset-sweep wide-reset-sweep-fails
	$(MAKE) --no-print-directory -j2 wide-mutants
	$(MAKE) --no-print-directory sized-signoff sized-fails
	$(MAKE) --no-print-directory sync-signoff sync-reason sync-reset-edge sync-reset-edge-fails
	$(MAKE) --no-print-directory wide-sync-signoff wide-sync-reason wide-sync-reset-edge
	$(MAKE) --no-print-directory grade-sync-signoff grade-sync-reason grade-sync-reset-edge
	$(MAKE) --no-print-directory metal-analyses grade-analyses wide-analyses sized-analyses
	$(MAKE) --no-print-directory sync-analyses wide-sync-analyses grade-sync-analyses

signoff-every: final views
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml $(SIGNOFF_ARGS) --out build/signoff_full
	$(MAKE) --no-print-directory signoff-own
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory lp-signoff
	$(MAKE) --no-print-directory spare-signoff
	$(MAKE) --no-print-directory metal-signoff metal-reason
	$(MAKE) --no-print-directory -j2 metal-mutants
	$(MAKE) --no-print-directory wide-signoff wide-power-lines wide-demand-routed
	$(MAKE) --no-print-directory wide-eco-advance wide-advance-fails wide-sram-inputs wide-sram-inputs-fails
	$(MAKE) --no-print-directory wide-reason wide-reset-sweep wide-reset-sweep-fails
	$(MAKE) --no-print-directory -j2 wide-mutants
	$(MAKE) --no-print-directory sized-signoff sized-fails
	$(MAKE) --no-print-directory sync-signoff sync-reason sync-reset-edge sync-reset-edge-fails
	$(MAKE) --no-print-directory wide-sync-signoff wide-sync-reason wide-sync-reset-edge
	$(MAKE) --no-print-directory grade-sync-signoff grade-sync-reason grade-sync-reset-edge
	$(MAKE) --no-print-directory metal-analyses grade-analyses wide-analyses sized-analyses
	$(MAKE) --no-print-directory sync-analyses wide-sync-analyses grade-sync-analyses
	sha256sum -c $(LAYOUT_HASHES)

# Writes the hash list from the layouts just built, after a run that signed
# them off.
layout-hashes:
	sha256sum $(FINAL_DEF) $(FINAL_GDS) build/eco/final/$(DESIGN_NAME).def build/eco/final/$(DESIGN_NAME).gds \
	  build/grade/flow/final/$(DESIGN_NAME).def build/grade/flow/final/$(DESIGN_NAME).gds \
	  build/release_1_3/flow/final/$(DESIGN_NAME).def build/release_1_3/flow/final/$(DESIGN_NAME).gds \
	  build/release_1_4/final/$(DESIGN_NAME).def build/release_1_4/final/$(DESIGN_NAME).gds \
	  build/release_1_5/final/$(DESIGN_NAME).def build/release_1_5/final/$(DESIGN_NAME).gds \
	  $(WIDE_HANDOFF_DEF) $(WIDE_HANDOFF_GDS) $(addprefix $(WIDE_ROOT)/views/$(DESIGN_NAME),.v _slow.spef _fast.spef \
	  _func.sdc _shift.sdc) $(SIZED_FINAL_DEF) $(SIZED_FINAL_GDS) $(SYNC_FINAL_DEF) $(SYNC_FINAL_GDS) \
	  $(WIDE_SYNC_FINAL_DEF) $(WIDE_SYNC_FINAL_GDS) $(GRADE_SYNC_FINAL_DEF) $(GRADE_SYNC_FINAL_GDS) > $(LAYOUT_HASHES)

# Timing and the tree alone, between layouts
signoff-route: final
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --only slack,electrical,clocks --out build/signoff_route

# Prints the [power] table of signoff/$(DESIGN_NAME).toml from the routed
# DEF, for a new grid or outline.
.PHONY: power-sources
power-sources: $(FINAL_DEF)
	@$(PYTHON) flow/power_sources.py --def $(FINAL_DEF) --pitch 100 --first 50

# HAND-OFF VIEWS
# The views for the chip come from the final stage's database, which that
# stage writes together with its DEF and netlist. The LEF and the Liberty
# models are also committed in a folder of views/ for each release (make
# views-update), where sign-off holds them to the ones built here. Release
# 1.0 has functional models only, release 1.1 shift models as well. The SPEF files are the ECO stage's
# extraction of the final wires, with the capacitance of each corner scaled
# as sign-off scales it. A later layout builds the same views into a folder
# of its own by setting the sources and VIEWS_DIR on the command line.
export VIEWS_DIR = $(FLOW_DIR)/views
export VIEWS_SOURCE_DB = $(FINAL_DIR)/$(DESIGN_NAME).odb
# The layer of the supply straps, covered between them in the LEF (empty:
# open, as in the released views).
export VIEWS_SUPPLY_OBSTRUCTION ?=
VIEWS_SOURCE_DEF ?= $(FINAL_DEF)
VIEWS_SOURCE_NETLIST ?= $(FINAL_NETLIST)
VIEWS_SOURCE_SLOW_SPEF ?= $(ECO_DIR)/$(DESIGN_NAME)_after_slow.spef
VIEWS_SOURCE_FAST_SPEF ?= $(ECO_DIR)/$(DESIGN_NAME)_after_fast.spef

VIEW_LEF := $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_SPEFS := $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef
VIEW_FUNC_LIBS := $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib
VIEW_SHIFT_LIBS := $(VIEWS_DIR)/$(DESIGN_NAME)_shift_slow.lib $(VIEWS_DIR)/$(DESIGN_NAME)_shift_fast.lib
VIEW_MODES ?= func
VIEWS_COMMITTED ?= views/release_1_0
VIEW_LIBS := $(VIEW_FUNC_LIBS) $(if $(filter shift,$(VIEW_MODES)),$(VIEW_SHIFT_LIBS))
VIEW_SDCS := $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN_NAME).v

.PHONY: views views-update

$(VIEW_LEF): flow/views.tcl $(VIEWS_SOURCE_DEF) $(VIEWS_SOURCE_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	$(PNR_RUN) -log $(VIEWS_DIR)/views.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef: $(VIEWS_SOURCE_SLOW_SPEF) $(VIEWS_SOURCE_DEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef: $(VIEWS_SOURCE_FAST_SPEF) $(VIEWS_SOURCE_DEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Each model is written in a session of its own, one mode at one corner.
# VIEWS_MODEL_BOUNDS=1 writes the bounds of rst_core_n and of the functional
# scan ports into the models. The released models leave them out and must
# rebuild as committed.
VIEWS_MODEL_BOUNDS ?= 0
VIEWS_MODEL_RUN = VIEWS_MODE=$(1) VIEWS_SDC="$(2)" VIEWS_CORNER=$(3) VIEWS_MODEL_BOUNDS=$(VIEWS_MODEL_BOUNDS) \
  $(PNR_RUN) -log $(VIEWS_DIR)/views_model_$(4).log flow/views_model.tcl

$(VIEW_FUNC_LIBS): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: flow/views_model.tcl $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(FUNC_SDC)
	$(call VIEWS_MODEL_RUN,func,$(FUNC_SDC),$*,$*)

$(VIEW_SHIFT_LIBS): $(VIEWS_DIR)/$(DESIGN_NAME)_shift_%.lib: flow/views_model.tcl $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef \
    $(SHIFT_SDC)
	$(call VIEWS_MODEL_RUN,shift,$(SHIFT_SDC),$*,shift_$*)

mode_sdc = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))

$(VIEW_SDCS): $(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: flow/views_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) $(VIEW_SPEFS)
	VIEWS_MODE=$* VIEWS_SDC="$(call mode_sdc,$*)" $(PNR_RUN) -log $(VIEWS_DIR)/views_sdc_$*.log \
	  flow/views_sdc.tcl

$(VIEW_NETLIST): $(VIEWS_SOURCE_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_NETLIST) $(VIEW_SDCS)

views-update: $(VIEW_LEF) $(VIEW_LIBS)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_COMMITTED)/
