include $(PROJECT_ROOT)/flow/orfs/common.mk

export DESIGN_NAME = ccu_central
export VERILOG_FILES = $(PACKAGE) $(SRAM_WRAPPERS) $(CENTRAL_RTL)
export SDC_FILE = $(FUNC_SDC)
export ADDITIONAL_LEFS = $(RAM_DIR)/lef/fakeram_256x128.lef $(RAM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(RAM_DIR)/lib/NLDM/fakeram_256x128.lib $(RAM_DIR)/lib/NLDM/fakeram7_64x28.lib
