# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPTS := tools/synth.tcl
SYNTH_DERATE ?= 0.05
SYNTH_ARGS = top $(DESIGN_NAME) lanes $(LANES) threads $(SYNTH_THREADS) derate $(SYNTH_DERATE) sdc "$(FUNC_SDC)" \
  lef $(SYNTH_TECH_LEF) libs "$(SYNTH_LIBS)" files "$(RTL_FILES)"
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl build netlist out $(SYNTH_DIR) $(SYNTH_ARGS) \
  > $(SYNTH_DIR)/synth.log 2>&1
SYNTH_UNITS_RUN = $(SYNTH_EXE) tools/synth.tcl build units out $(SYNTH_DIR)/units $(SYNTH_ARGS) \
  > $(SYNTH_DIR)/units.log 2>&1

# LAYOUT
# The router takes OpenROAD's command line and scripts.
PNR := laypnr

# SIMULATOR
SIM_EXE := poppy
include tools/sim.mk

# EQUIVALENCE
EQUIV_DIR = $(FLOW_DIR)/eqcheck
EQUIV_SCRIPTS := tools/eqcheck/equiv.py
EQUIV_RUN = python3 tools/eqcheck/equiv.py --top $(DESIGN_NAME) --lanes $(LANES) \
  --threads $(SYNTH_THREADS) --libs "$(SYNTH_LIBS)" --files "$(RTL_FILES)"
EQUIV_SYNTH_RUN = $(EQUIV_RUN) --netlist $(SYNTH_NETLIST) --hints $(SYNTH_DIR)/stages \
  --out $(EQUIV_DIR)/synth
EQUIV_PLACE_RUN = $(EQUIV_RUN) --golden $(SYNTH_NETLIST) --netlist $(PLACE_NETLIST) --scan \
  --out $(EQUIV_DIR)/place

# A netlist against an earlier one, for a functional ECO. Exit 1 means that
# points differ, which a functional change must give; the report lists them.
EQUIV_DIFF_RUN = $(EQUIV_RUN) --golden $(1) --netlist $(2) --out $(3) > $(3).log; test $$? -le 1 && \
  python3 tools/eqcheck/differences.py --report $(3)/report.json --out $(4)

# A netlist of changed RTL against the earlier release's, both from a reset
# of both clocks on, with the functional scan enable held low.
EQUIV_RESET_RUN = $(EQUIV_RUN) --golden $(1) --netlist $(2) --after-reset --out $(3)
