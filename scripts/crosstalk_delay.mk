# CROSSTALK DELAY
# Sign-off grounds each coupling capacitance once. This check times the
# hand-off netlist with every coupling grounded at a bounding factor: high
# for late arrivals at the slow corner's setup, low for early ones at the
# fast corner's hold. A first run with the SPEF as it is gives the baseline
# and the slews that choose each pair's factors, and the factors are chosen
# again from the slews under the bound until no pair widens. A window round
# then gives 1 to each pair whose switching windows under that bound cannot
# meet in the mode and corner, and gives the verdict.
PYTHON ?= python3
STA ?= sta
CROSSTALK_DIR = $(OWN_DIR)/crosstalk
CROSSTALK_SPEF = $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef
CROSSTALK_ROUNDS ?= 8
ANALYSIS_CHECKS += crosstalk-delay crosstalk-delay-fails

.PHONY: crosstalk-delay crosstalk-delay-fails

# 1 lets the common clock path's crosstalk cancel in setup checks too.
CROSSTALK_SETUP_CRPR ?= 0

# The four sessions of a round run side by side on one thread each.
CROSSTALK_TIMER = $(STA) -no_splash -threads 1 -exit scripts/crosstalk_timing.tcl

# A metal release counts its port budgets from the registers that its
# parent's run chose (scripts/crosstalk_timing.tcl, PORT REFERENCE).
CROSSTALK_PARENT ?=
CROSSTALK_REFERENCE_DIR = $(if $(CROSSTALK_PARENT),$(patsubst %/,%,$(dir $(CROSSTALK_PARENT))))

crosstalk_bound = CROSSTALK_SETUP_CRPR=$(CROSSTALK_SETUP_CRPR) CROSSTALK_REFERENCE_DIR=$(CROSSTALK_REFERENCE_DIR) \
  $(PYTHON) scripts/crosstalk_spef.py bound \
  --design $(DESIGN_NAME) --netlist $(VIEW_NETLIST) --timer '$(CROSSTALK_TIMER)' --rounds $(CROSSTALK_ROUNDS) \
  --libs slow $(SLOW_LIB_FILES) --libs fast $(FAST_LIB_FILES)

CROSSTALK_SCRIPTS = scripts/crosstalk_timing.tcl scripts/crosstalk_spef.py flow/path_classes.tcl

crosstalk-delay: $(CROSSTALK_SCRIPTS)
	@$(crosstalk_bound) --spef slow $(call CROSSTALK_SPEF,slow) --spef fast $(call CROSSTALK_SPEF,fast) \
	  --sdc func $(FUNC_SDC) --sdc shift $(SHIFT_SDC) --out $(CROSSTALK_DIR)

# FAILING RUNS
# The largest coupling of the net at one AHB write data flop, whose port
# path has slack to spare in every layout, is raised by 1.25 pF at both
# corners, and the port's data may arrive 1 ns before the clock. The
# baseline counts the raised coupling once and passes both checks there.
# The late factor of 2 or 3 must fail setup at slow. At fast only the early
# file, whose factor of 0 or -1 takes the coupling away, can fail hold.
CROSSTALK_FAULT_DIR = $(CROSSTALK_DIR)/faults
CROSSTALK_FAULT_PIN = u_ahb_port.xfer_wdata[0]$$_DFF_P_/D
CROSSTALK_FAULT_PORT = hwdata[0]
CROSSTALK_FAULT_END = u_ahb_port\.xfer_wdata\[0\]\$$_DFF_P_/D
crosstalk_raise = $(PYTHON) scripts/crosstalk_spef.py raise --spef $(call CROSSTALK_SPEF,$(1)) \
  --pin '$(CROSSTALK_FAULT_PIN)' --add-pf 1.25 --out $(CROSSTALK_FAULT_DIR)/raised_$(1).spef

crosstalk_raised = \
  $(call crosstalk_raise,slow) && $(call crosstalk_raise,fast) && \
  echo 'set_input_delay -min -1.0 -clock clk_fabric [get_ports {$(CROSSTALK_FAULT_PORT)}]' \
    > $(CROSSTALK_FAULT_DIR)/early_input.sdc && \
  ! $(crosstalk_bound) --spef slow $(CROSSTALK_FAULT_DIR)/raised_slow.spef \
    --spef fast $(CROSSTALK_FAULT_DIR)/raised_fast.spef --sdc func $(FUNC_SDC) $(CROSSTALK_FAULT_DIR)/early_input.sdc \
    --sdc shift $(SHIFT_SDC) $(CROSSTALK_FAULT_DIR)/early_input.sdc --out $(CROSSTALK_FAULT_DIR)/raised \
    > $(CROSSTALK_FAULT_DIR)/raised.log && \
  grep -E '^BASELINE crosstalk setup func slow group clk_fabric: \+' $(CROSSTALK_FAULT_DIR)/raised/report.txt && \
  grep -E '^BASELINE crosstalk hold func fast group clk_fabric: \+' $(CROSSTALK_FAULT_DIR)/raised/report.txt && \
  grep -E '^FAIL crosstalk setup func slow group clk_fabric: -[0-9.]+ ns .*-> $(CROSSTALK_FAULT_END)$$' \
    $(CROSSTALK_FAULT_DIR)/raised.log && \
  grep -E '^FAIL crosstalk hold func fast group clk_fabric: -[0-9.]+ ns .*-> $(CROSSTALK_FAULT_END)$$' \
    $(CROSSTALK_FAULT_DIR)/raised.log

# Every coupling counted four times in the late file must fail setup at
# slow on a named path.
crosstalk_four_times = \
  ! $(crosstalk_bound) --spef slow $(call CROSSTALK_SPEF,slow) --sdc func $(FUNC_SDC) --uniform-late 4 \
    --out $(CROSSTALK_FAULT_DIR)/four_times > $(CROSSTALK_FAULT_DIR)/four_times.log && \
  grep -E '^FAIL crosstalk setup func slow every group: -[0-9.]+ ns .*, [^ ]+ -> [^ ]+$$' \
    $(CROSSTALK_FAULT_DIR)/four_times.log

# The flops of m_axis_tvalid and m_axis_tlast launch on the same clk_core
# edge, so the windows of their outputs meet. 0.15 pF between the two nets,
# on the tvalid side, leaves the output port passing in the baseline, where
# it counts once, as it would under a window test that takes every pair for
# quiet. The window round must keep the pair at its bound and fail setup on
# the tvalid path, after refining other pairs.
CROSSTALK_WINDOW_VICTIM = u_pixel_output.m_axis_tvalid$$_DFF_PP0_/Q
CROSSTALK_WINDOW_AGGRESSOR = u_pixel_output.m_axis_tlast$$_DFF_PP0_/Q
CROSSTALK_WINDOW_PATH = u_pixel_output\.m_axis_tvalid\$$_DFF_PP0_/Q -> m_axis_tvalid
crosstalk_windows_meet = \
  $(PYTHON) scripts/crosstalk_spef.py raise --spef $(call CROSSTALK_SPEF,slow) --pin '$(CROSSTALK_WINDOW_VICTIM)' \
    --aggressor '$(CROSSTALK_WINDOW_AGGRESSOR)' --add-pf 0.15 --out $(CROSSTALK_FAULT_DIR)/coupled_slow.spef && \
  ! $(crosstalk_bound) --spef slow $(CROSSTALK_FAULT_DIR)/coupled_slow.spef --sdc func $(FUNC_SDC) \
    --out $(CROSSTALK_FAULT_DIR)/coupled > $(CROSSTALK_FAULT_DIR)/coupled.log && \
  grep -E '^BASELINE crosstalk setup func slow output port: \+[0-9.]+ ns, $(CROSSTALK_WINDOW_PATH)$$' \
    $(CROSSTALK_FAULT_DIR)/coupled/report.txt && \
  grep -E '^slow: func window round: [1-9][0-9]* coupling ends refined to 1' $(CROSSTALK_FAULT_DIR)/coupled.log && \
  grep -E '^the window round gives the verdict$$' $(CROSSTALK_FAULT_DIR)/coupled.log && \
  grep -E '^FAIL crosstalk setup func slow output port: -[0-9.]+ ns .*, $(CROSSTALK_WINDOW_PATH)$$' \
    $(CROSSTALK_FAULT_DIR)/coupled.log

crosstalk-delay-fails: $(CROSSTALK_SCRIPTS)
	@mkdir -p $(CROSSTALK_FAULT_DIR)
	@$(crosstalk_raised) || { echo "FAIL crosstalk-delay-fails: the raised coupling passes"; exit 1; }
	@$(crosstalk_four_times) || { echo "FAIL crosstalk-delay-fails: coupling four times passes setup"; exit 1; }
	@$(crosstalk_windows_meet) || { echo "FAIL crosstalk-delay-fails: the window round clears meeting windows"; exit 1; }

# PARENT LAYOUT
# A metal release must not be slower than the layout it changes, so no
# figure of its crosstalk check (the slack of each class, the failing
# endpoints and the TNS, in each mode and corner) may be worse than the
# parent's. The parent's check runs first, in make signoff.
ifneq ($(CROSSTALK_PARENT),)
ANALYSIS_CHECKS += crosstalk-delay-parent crosstalk-delay-parent-fails
endif

.PHONY: crosstalk-delay-parent crosstalk-delay-parent-fails

crosstalk_parent = $(PYTHON) scripts/crosstalk_parent.py --name '$(CROSSTALK_NAME)' \
  --parent '$(CROSSTALK_PARENT)' --parent-name '$(CROSSTALK_PARENT_NAME)'

crosstalk-delay-parent: scripts/crosstalk_parent.py
	@$(crosstalk_parent) --report $(CROSSTALK_DIR)/report.txt

# The parent's own report with its worst setup slack 1 ps lower must fail.
crosstalk-delay-parent-fails: scripts/crosstalk_parent.py
	@mkdir -p $(CROSSTALK_FAULT_DIR)
	@awk '/^(FAIL|PASS) crosstalk setup func slow all: / { $$7 = sprintf("%+.3f", $$7 - 0.001) } { print }' \
	  $(CROSSTALK_PARENT) > $(CROSSTALK_FAULT_DIR)/parent_slower.txt
	@! $(crosstalk_parent) --report $(CROSSTALK_FAULT_DIR)/parent_slower.txt > $(CROSSTALK_FAULT_DIR)/parent_slower.log \
	  || { echo "FAIL crosstalk-delay-parent-fails: a slower setup slack passes"; exit 1; }
	@grep -E '^FAIL slack setup func slow all: ' $(CROSSTALK_FAULT_DIR)/parent_slower.log \
	  || { echo "FAIL crosstalk-delay-parent-fails: the slower setup slack is not the figure named"; exit 1; }
