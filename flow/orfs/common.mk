export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/orfs/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ABC_DONT_USE = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

RAM_DIR = $(FLOW_HOME)/platforms/asap7
PACKAGE = $(PROJECT_ROOT)/rtl/common/ccu_pkg.sv
SRAM_WRAPPERS = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/ccu_sram_*.sv))
