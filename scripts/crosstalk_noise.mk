# CROSSTALK NOISE
# Peak coupled glitch on the clock trees, the resets and the test controls,
# from a transient of each net's RC model in ngspice, against the noise
# margin of every receiving pin, at the slow and fast corners of the
# hand-off views. The decks stay in $(NOISE_DIR)/slow/transient and
# fast/transient. The last line, SUMMARY crosstalk-noise, is printed only
# when every victim has a result at both corners.
PYTHON ?= python3
STA ?= sta
NOISE_DIR = $(OWN_DIR)/crosstalk_noise
NOISE_COUPLED = $(NOISE_DIR)/coupled
NOISE_SCRIPTS := scripts/glitch.py scripts/noise_margin.py scripts/glitch_slews.tcl scripts/netlist.py
NOISE_SPEF = $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef
ANALYSIS_CHECKS += crosstalk-noise crosstalk-noise-fails

.PHONY: crosstalk-noise crosstalk-noise-fails

# The margins depend on the kit's cells and the corner alone, so every
# layout shares one set of sweeps. Each sweep is kept with the hash of its
# deck and runs again only when the deck changes.
NOISE_MARGINS := build/own_analysis/noise_margins

# rst_core_n clears the release synchronizer u_core_reset.u_release, whose
# output reaches the flops through the test bypass multiplexer.
# rst_fabric_n has no release synchronizer. Every other net that reaches a
# clear, preset or clock pin (from the Liberty's ff and latch groups and
# clock attributes) is found by the script itself, back through
# combinational cells to a flop, a port or a tie cell. On these layouts that
# adds the buffer tree of the tie-high cell that holds RESET_B of the flops
# without a reset, in the reset class, and the tie-low nets of the SRAMs'
# A_BIST_CLK, in the clock class.
NOISE_ROOTS := --clock clk_core clk_fabric --reset rst_core_n u_core_reset.u_release.q rst_fabric_n \
  --test scan_en test_mode

# slow SPEF, fast SPEF, output folder
noise_check = $(PYTHON) scripts/glitch.py check --design $(DESIGN_NAME) --netlist $(VIEW_NETLIST) \
  --sdc $(FUNC_SDC) --slow-libs $(SLOW_LIB_FILES) --fast-libs $(FAST_LIB_FILES) --slow-spef $(1) --fast-spef $(2) \
  --slow-section mos_ss --fast-section mos_ff $(NOISE_ROOTS) \
  --timer '$(STA) -no_splash -threads 4 -exit scripts/glitch_slews.tcl' \
  --kit $(PDK_ROOT)/ihp-sg13g2 --margin-cache $(NOISE_MARGINS) --out $(3)

# The nets over their margin couple 52 to 77% of their capacitance to
# switching nets on release 1.5 (47 nets) and on the 160 MHz grade (46), and
# 51 to 67% on release 2.0 (10), as the report computes the share.
crosstalk-noise: $(NOISE_SCRIPTS)
	$(call noise_check,$(call NOISE_SPEF,slow),$(call NOISE_SPEF,fast),$(NOISE_DIR))

# 200 fF between the synchronized core reset and a switching data net beside
# it must break the margin of the reset. The data net is the largest
# aggressor of the reset itself or, where the reset has no coupling of its
# own (release 1.5), of the nearest reset net downstream of it. Without its
# slow SPEF the check must stop with a FAIL line and no SUMMARY line.
crosstalk-noise-fails: $(NOISE_SCRIPTS)
	@mkdir -p $(NOISE_COUPLED)
	$(PYTHON) scripts/glitch.py couple --net u_core_reset.u_release.q --farads 200e-15 \
	  --slow-spef $(call NOISE_SPEF,slow) --fast-spef $(call NOISE_SPEF,fast) \
	  --slow-out $(NOISE_COUPLED)/slow.spef --fast-out $(NOISE_COUPLED)/fast.spef
	! $(call noise_check,$(NOISE_COUPLED)/slow.spef,$(NOISE_COUPLED)/fast.spef,$(NOISE_COUPLED)) \
	  > $(NOISE_COUPLED)/check.log
	@grep "FAIL glitch on u_core_reset.u_release.q (reset)" $(NOISE_COUPLED)/check.log
	@grep "^SUMMARY crosstalk-noise: " $(NOISE_COUPLED)/check.log
	@rm -f $(NOISE_COUPLED)/slow.spef $(NOISE_COUPLED)/fast.spef
	! $(call noise_check,$(NOISE_COUPLED)/absent.spef,$(call NOISE_SPEF,fast),$(NOISE_COUPLED)) \
	  > $(NOISE_COUPLED)/missing.log
	@grep "FAIL crosstalk noise: no input file $(NOISE_COUPLED)/absent.spef" $(NOISE_COUPLED)/missing.log
	@! grep "^SUMMARY" $(NOISE_COUPLED)/missing.log
