# METAL-ONLY CHECKS
METAL_ROOT ?= build/release_1_5
METAL_FINAL_DEF ?= $(METAL_ROOT)/final/$(DESIGN_NAME).def
METAL_FINAL_GDS ?= $(METAL_ROOT)/final/$(DESIGN_NAME).gds
METAL_USED ?= $(METAL_ROOT)/metal/used.txt
METAL_CHECK_DIR ?= $(METAL_ROOT)/checks
METAL_FAULT_DIR ?= $(METAL_ROOT)/faults

.PHONY: metal-layers metal-layers-fails metal-spares metal-spares-fails

# LAYERS AGAINST RELEASE 1.4
# Only the routing layers and their vias may differ, every datatype of
# them. The router's vias are cells placed in the top cell, so their
# instances count on their layers, and any other instance that differs
# fails.
METAL_LAYER_TABLE ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
GDS_LAYERS = $(PYTHON) scripts/gds_layers.py --before $(SPARE_FINAL_GDS) --top $(DESIGN_NAME) \
  --layer-table $(METAL_LAYER_TABLE) --allow $(METAL_LAYERS)

metal-layers: scripts/gds_layers.py $(METAL_FINAL_GDS) $(SPARE_FINAL_GDS)
	@mkdir -p $(METAL_CHECK_DIR)
	$(GDS_LAYERS) --after $(METAL_FINAL_GDS) --table $(METAL_CHECK_DIR)/layers.txt

# Three bad copies of the fixed GDS: an Activ box in the top cell, a spare
# buffer moved by one site, and a file cut short.
metal-layers-fails: scripts/gds_layers.py scripts/gds_faults.py $(METAL_FINAL_GDS) $(SPARE_FINAL_GDS)
	@mkdir -p $(METAL_FAULT_DIR)
	$(PYTHON) scripts/gds_faults.py --gds $(METAL_FINAL_GDS) --out $(METAL_FAULT_DIR)/activ.gds base-shape \
	  --layer 1 --datatype 0
	! $(GDS_LAYERS) --after $(METAL_FAULT_DIR)/activ.gds > $(METAL_FAULT_DIR)/activ.log
	@grep "FAIL layer 1/0 (Activ.drawing) differs: 1 shapes added, 0 removed" $(METAL_FAULT_DIR)/activ.log
	$(PYTHON) scripts/gds_faults.py --gds $(METAL_FINAL_GDS) --out $(METAL_FAULT_DIR)/moved.gds move-instance \
	  --name spare_regport0_buf_0 --dx 0.48
	! $(GDS_LAYERS) --after $(METAL_FAULT_DIR)/moved.gds > $(METAL_FAULT_DIR)/moved.log
	@grep "FAIL instance spare_regport0_buf_0 of sg13g2_buf_2 (.*) in $(DESIGN_NAME) added" $(METAL_FAULT_DIR)/moved.log
	@test $$(grep -c "^FAIL" $(METAL_FAULT_DIR)/moved.log) -eq 3
	head -c 1000000 $(METAL_FINAL_GDS) > $(METAL_FAULT_DIR)/short.gds
	! $(GDS_LAYERS) --after $(METAL_FAULT_DIR)/short.gds > $(METAL_FAULT_DIR)/short.log
	@grep "FAIL gds layers: .*short.gds can't be read" $(METAL_FAULT_DIR)/short.log

# SPARE INVENTORY
# The cells that the fix used must be exactly those of its edit list, and
# every other spare must keep release 1.4's ties.
SPARE_INVENTORY = $(PYTHON) scripts/spare_inventory.py --release-def $(SPARE_FINAL_DEF) --plan $(SPARE_PLAN) \
  --groups $(SPARE_GROUPS) --lef $(SC_LEF) $(ADDITIONAL_LEFS)

metal-spares: scripts/spare_inventory.py $(METAL_FINAL_DEF) $(METAL_USED) $(SPARE_FINAL_DEF) $(SPARE_GROUPS)
	@mkdir -p $(METAL_CHECK_DIR)
	$(SPARE_INVENTORY) --def $(METAL_FINAL_DEF) --expected $(METAL_USED) --out $(METAL_CHECK_DIR)/spares.txt

# Two bad inputs: the list of used cells without its first cell, and an
# unused spare flop whose clock pin is moved onto a clock net. The flop
# comes from a window group, far from the registers that the fix changes.
METAL_FAULT_SPARE ?= spare_window12_flop_0

metal-spares-fails: scripts/spare_inventory.py scripts/spare_faults.py $(METAL_FINAL_DEF) $(METAL_USED) \
    $(SPARE_FINAL_DEF) $(SPARE_GROUPS)
	@mkdir -p $(METAL_FAULT_DIR)
	sed '1d' $(METAL_USED) > $(METAL_FAULT_DIR)/used_short.txt
	! $(SPARE_INVENTORY) --def $(METAL_FINAL_DEF) --expected $(METAL_FAULT_DIR)/used_short.txt \
	  > $(METAL_FAULT_DIR)/used_short.log
	@grep "FAIL expected use: $$(head -1 $(METAL_USED)) is used and not listed" $(METAL_FAULT_DIR)/used_short.log
	! grep -qx "$(METAL_FAULT_SPARE)" $(METAL_USED)
	$(PYTHON) scripts/spare_faults.py --def $(METAL_FINAL_DEF) --out $(METAL_FAULT_DIR)/clocked.def \
	  --clock-pin $(METAL_FAULT_SPARE) "u_core_registers.xfer_rdata[4]"
	! $(SPARE_INVENTORY) --def $(METAL_FAULT_DIR)/clocked.def --expected $(METAL_USED) \
	  > $(METAL_FAULT_DIR)/clocked.log
	@grep "FAIL spare use: $(METAL_FAULT_SPARE) has CLK on .* but its output is open" $(METAL_FAULT_DIR)/clocked.log
