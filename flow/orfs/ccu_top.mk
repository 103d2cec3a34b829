include $(PROJECT_ROOT)/flow/orfs/common.mk

# The partitions stay black boxes made from their RTL ports. Their SRAM
# views are read too, because the front end resolves every module it parses.
export DESIGN_NAME = ccu_top
export VERILOG_FILES = $(PACKAGE) $(SRAM_WRAPPERS) $(QUADRANT_RTL) $(CENTRAL_RTL) $(TOP_RTL)
export SDC_FILE = $(FUNC_SDC)
export SYNTH_BLACKBOXES = ccu_quadrant ccu_central
export SYNTH_BLOCKS = ccu_quadrant ccu_central
SRAM_MASTERS = fakeram7_64x256 fakeram_32x46 fakeram_256x128 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(RAM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(RAM_DIR)/lib/NLDM/$(master).lib)
