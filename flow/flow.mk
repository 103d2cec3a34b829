# SETTINGS
FLOW_OUT := build/flow
FLOW_THREADS ?= 4
SDC_DIR ?= constraints
ABSTRACT_STAGE ?= place
BLOCKS := ccu_quadrant ccu_central

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

QUADRANT_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/quadrant/*.sv))
CENTRAL_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/central/*.sv))
TOP_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/top/*.sv))
RTL_ccu_quadrant = $(QUADRANT_RTL)
RTL_ccu_central = $(CENTRAL_RTL)
RTL_ccu_top = $(QUADRANT_RTL) $(CENTRAL_RTL) $(TOP_RTL)
RTL_COMMON := $(CURDIR)/rtl/common/ccu_pkg.sv $(sort $(wildcard $(CURDIR)/rtl/common/ccu_sram_*.sv))

BLOCK_LEFS := $(foreach block,$(BLOCKS),$(FLOW_OUT)/$(block)/$(block).lef)
BLOCK_LIBS := $(foreach block,$(BLOCKS),$(FLOW_OUT)/$(block)/$(block)_ss.lib)
BLOCK_VIEWS := $(BLOCK_LEFS) $(BLOCK_LIBS) $(foreach block,$(BLOCKS),$(FLOW_OUT)/$(block)/$(block)_ff.lib)

# OpenROAD-flow-scripts runs synthesis only, in a work area of its own per level.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/orfs/$(1).mk \
  PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(FLOW_OUT)/$(1)/orfs \
  FUNC_SDC=$(CURDIR)/$(SDC_DIR)/$(1)_func.sdc \
  QUADRANT_RTL="$(QUADRANT_RTL)" CENTRAL_RTL="$(CENTRAL_RTL)" TOP_RTL="$(TOP_RTL)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
  NUM_CORES=$(FLOW_THREADS)

ORFS_RESULTS = $(FLOW_OUT)/$(1)/orfs/results/asap7/$(1)/base
ORFS_REPORTS = $(FLOW_OUT)/$(1)/orfs/reports/asap7/$(1)/base

# Each stage runs in a fresh OpenROAD session and leaves a database behind.
OPENROAD_STAGE = LEVEL=$(1) FLOW_OUT=$(FLOW_OUT) SDC_DIR=$(SDC_DIR) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_OUT)/$(1)/$(2)$(3).log flow/tcl/$(2).tcl

STAGE_COMMON := flow/tcl/setup.tcl

.PHONY: flow-clean flow-always

define LEVEL_RULES
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-$(1) place-$(1)
synth-$(1): $(FLOW_OUT)/$(1)/synth.v
floorplan-$(1): $(FLOW_OUT)/$(1)/floorplan.odb
pdn-$(1): $(FLOW_OUT)/$(1)/pdn.odb
global-$(1): $(FLOW_OUT)/$(1)/global.odb
place-$(1): $(FLOW_OUT)/$(1)/place.odb

# The source list is kept in a file, so that a changed list reruns synthesis.
$(FLOW_OUT)/$(1)/synth.sources: flow-always
	@mkdir -p $$(@D)
	@echo $(RTL_COMMON) $$(RTL_$(1)) | cmp -s - $$@ || echo $(RTL_COMMON) $$(RTL_$(1)) > $$@

$(FLOW_OUT)/$(1)/synth.v: $(FLOW_OUT)/$(1)/synth.sources $(RTL_COMMON) $$(RTL_$(1)) $(SDC_DIR)/$(1)_func.sdc \
    flow/orfs/$(1).mk flow/orfs/common.mk flow/orfs/synth.tcl
	mkdir -p $$(@D)
	rm -rf $(FLOW_OUT)/$(1)/orfs
	/usr/bin/time -f "synth-$(1) %e s" -o $(FLOW_OUT)/$(1)/synth.time \
	  $$(call ORFS,$(1)) do-yosys-canonicalize do-yosys > $(FLOW_OUT)/$(1)/synth.log 2>&1
	cp $$(call ORFS_REPORTS,$(1))/synth_stat.txt $(FLOW_OUT)/$(1)/synth_stat.txt
	cp $$(call ORFS_RESULTS,$(1))/1_2_yosys.v $$@
	cat $(FLOW_OUT)/$(1)/synth.time

$(FLOW_OUT)/$(1)/floorplan.odb: $(FLOW_OUT)/$(1)/synth.v $(SDC_DIR)/$(1)_func.sdc $(STAGE_COMMON) \
    $(if $(filter ccu_top,$(1)),$(BLOCK_VIEWS)) \
    flow/tcl/floorplan.tcl flow/tcl/floorplan_$(1).tcl flow/tcl/scan_insert.tcl flow/tcl/pins.tcl
	$$(call OPENROAD_STAGE,$(1),floorplan)

$(FLOW_OUT)/$(1)/pdn.odb: $(FLOW_OUT)/$(1)/floorplan.odb $(STAGE_COMMON) flow/tcl/pdn.tcl $(wildcard flow/tcl/pdn_*.tcl) flow/tcl/m7_reserve.tcl
	$$(call OPENROAD_STAGE,$(1),pdn)

$(FLOW_OUT)/$(1)/global.odb: $(FLOW_OUT)/$(1)/pdn.odb $(STAGE_COMMON) flow/tcl/global_place.tcl
	$$(call OPENROAD_STAGE,$(1),global_place)

$(FLOW_OUT)/$(1)/place.odb: $(FLOW_OUT)/$(1)/global.odb $(STAGE_COMMON) flow/tcl/place.tcl \
    flow/tcl/scan_stitch.tcl flow/tcl/spares.tcl flow/tcl/report.tcl
	$$(call OPENROAD_STAGE,$(1),place)
endef

$(foreach level,ccu_quadrant ccu_central ccu_top,$(eval $(call LEVEL_RULES,$(level))))

# BLOCK VIEWS
# One session per corner: with several corners loaded, every view gets the
# slow clock-to-output. To work on the top without rebuilding partitions
# whose sources moved, give make -o for their place.odb.
define BLOCK_RULES
.PHONY: abstract-$(1)
abstract-$(1): $(FLOW_OUT)/$(1)/$(1).lef $(FLOW_OUT)/$(1)/$(1)_ss.lib $(FLOW_OUT)/$(1)/$(1)_ff.lib

$(FLOW_OUT)/$(1)/$(1).lef $(FLOW_OUT)/$(1)/$(1)_ss.lib &: $(FLOW_OUT)/$(1)/$(ABSTRACT_STAGE).odb $(STAGE_COMMON) flow/tcl/abstract.tcl
	CORNER=ss STAGE=$(ABSTRACT_STAGE) $$(call OPENROAD_STAGE,$(1),abstract,_ss)

$(FLOW_OUT)/$(1)/$(1)_ff.lib: $(FLOW_OUT)/$(1)/$(ABSTRACT_STAGE).odb $(STAGE_COMMON) flow/tcl/abstract.tcl
	CORNER=ff STAGE=$(ABSTRACT_STAGE) $$(call OPENROAD_STAGE,$(1),abstract,_ff)
endef

$(foreach block,$(BLOCKS),$(eval $(call BLOCK_RULES,$(block))))

flow-clean:
	rm -rf $(FLOW_OUT)/ccu_quadrant $(FLOW_OUT)/ccu_central $(FLOW_OUT)/ccu_top
