include $(PROJECT_ROOT)/flow/orfs/common.mk

export DESIGN_NAME = ccu_quadrant
export VERILOG_FILES = $(PACKAGE) $(SRAM_WRAPPERS) $(QUADRANT_RTL)
export SDC_FILE = $(FUNC_SDC)
export ADDITIONAL_LEFS = $(RAM_DIR)/lef/fakeram7_64x256.lef $(RAM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(RAM_DIR)/lib/NLDM/fakeram7_64x256.lib $(RAM_DIR)/lib/NLDM/fakeram_32x46.lib
