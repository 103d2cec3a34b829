# SETTINGS
FLOW_OUT := build/flow
FLOW_THREADS ?= 4
# Detailed routing is pinned to its own count, so that its results repeat.
ROUTE_THREADS ?= 8
# The detailed router's last iteration (its own default is 64).
DROUTE_END_ITER ?= 64
# swap repairs by Vt swaps without rerouting, auto reroutes new and moved
# cells only where misses are left after the swaps, 1 reroutes at once, 0
# keeps the routed database.
ECO_REPAIR ?= auto
# Where the routed ECO or the closing stage adds or moves cells, touched
# reroutes the changed nets and their neighbours and all reroutes the whole
# level on its guides, which the central partition's dense pin rows need.
ECO_REROUTE_ccu_quadrant ?= touched
ECO_REROUTE_ccu_central ?= all
ECO_REROUTE_ccu_top ?= touched
# Setup slack at SS held on paths from input ports, in ps. Flat timing
# measures the top's input budgets from a register some 33 ps later than the
# top alone does.
ECO_INPUT_SETUP_MARGIN_ccu_quadrant ?= 0
ECO_INPUT_SETUP_MARGIN_ccu_central ?= 0
ECO_INPUT_SETUP_MARGIN_ccu_top ?= 40
SDC_DIR ?= constraints
ABSTRACT_STAGE ?= final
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
BLOCK_VIEWS := $(BLOCK_LEFS) $(foreach block,$(BLOCKS),$(foreach corner,ss tt ff,$(FLOW_OUT)/$(block)/$(block)_$(corner).lib))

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
  openroad -exit -no_init -threads $(if $(4),$(4),$(FLOW_THREADS)) -log $(FLOW_OUT)/$(1)/$(2)$(3).log flow/tcl/$(2).tcl

STAGE_COMMON := flow/tcl/setup.tcl

.PHONY: flow-clean flow-always
flow-always:

# Stages that repair hold see the slow and the fast corner at once. The
# closing stage sees TT too, the corner of the clock-pin slew limit.
REPAIR_CORNERS := ss ff
CLOSE_CORNERS := ss tt ff

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates, so
# that a fresh checkout reuses a build folder that matches it. Each stage
# keeps an md5 list of its inputs and depends on that list only; the inputs
# themselves are made first as order-only prerequisites. A stage's settings
# from this file, where given, are listed too.
define STAMP
$(FLOW_OUT)/$(1)/$(2).inputs: flow-always | $(3)
	@mkdir -p $$(@D)
	@{ md5sum $(3) | sed 's| $(CURDIR)/| |; s| $(FLOW_OUT)/| FLOW_OUT/|'; $(if $(4),echo '$(strip $(4))';) } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

SCAN_TCL := flow/tcl/scan_insert.tcl flow/tcl/scan_stitch.tcl flow/tcl/scan_enable_tree.tcl
LEVEL_SOURCES = $(RTL_COMMON) $$(RTL_$(1)) $(SDC_DIR)/$(1)_func.sdc flow/orfs/$(1).mk flow/orfs/common.mk flow/orfs/synth.tcl

define LEVEL_RULES
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) close-$(1) final-$(1) gds-$(1)
synth-$(1): $(FLOW_OUT)/$(1)/synth.v
floorplan-$(1): $(FLOW_OUT)/$(1)/floorplan.odb
pdn-$(1): $(FLOW_OUT)/$(1)/pdn.odb
global-$(1): $(FLOW_OUT)/$(1)/global.odb
place-$(1): $(FLOW_OUT)/$(1)/place.odb
cts-$(1): $(FLOW_OUT)/$(1)/cts.odb
grt-$(1): $(FLOW_OUT)/$(1)/grt.odb
route-$(1): $(FLOW_OUT)/$(1)/route.odb
eco-$(1): $(FLOW_OUT)/$(1)/eco.odb
close-$(1): $(FLOW_OUT)/$(1)/close.odb
final-$(1): $(FLOW_OUT)/$(1)/final.odb
gds-$(1): $(FLOW_OUT)/$(1)/final.gds

$(eval $(call STAMP,$(1),synth,$(LEVEL_SOURCES)))
$(FLOW_OUT)/$(1)/synth.v: $(FLOW_OUT)/$(1)/synth.inputs
	rm -rf $(FLOW_OUT)/$(1)/orfs
	/usr/bin/time -f "synth-$(1) %e s" -o $(FLOW_OUT)/$(1)/synth.time \
	  $$(call ORFS,$(1)) do-yosys-canonicalize do-yosys > $(FLOW_OUT)/$(1)/synth.log 2>&1
	cp $$(call ORFS_REPORTS,$(1))/synth_stat.txt $(FLOW_OUT)/$(1)/synth_stat.txt
	cp $$(call ORFS_RESULTS,$(1))/1_2_yosys.v $$@
	cat $(FLOW_OUT)/$(1)/synth.time

$(eval $(call STAMP,$(1),floorplan,$(FLOW_OUT)/$(1)/synth.v $(SDC_DIR)/$(1)_func.sdc $(STAGE_COMMON) \
    $(if $(filter ccu_top,$(1)),$(BLOCK_VIEWS)) \
    flow/tcl/floorplan.tcl flow/tcl/floorplan_$(1).tcl flow/tcl/scan_insert.tcl flow/tcl/pins.tcl))
$(FLOW_OUT)/$(1)/floorplan.odb: $(FLOW_OUT)/$(1)/floorplan.inputs
	$$(call OPENROAD_STAGE,$(1),floorplan)

$(eval $(call STAMP,$(1),pdn,$(FLOW_OUT)/$(1)/floorplan.odb $(STAGE_COMMON) flow/tcl/pdn.tcl \
    $(if $(filter ccu_top,$(1)),flow/tcl/pdn_top.tcl flow/tcl/pdn_stacks.tcl flow/tcl/m7_reserve.tcl,flow/tcl/pdn_partition.tcl)))
$(FLOW_OUT)/$(1)/pdn.odb: $(FLOW_OUT)/$(1)/pdn.inputs
	$$(call OPENROAD_STAGE,$(1),pdn)

$(eval $(call STAMP,$(1),global,$(FLOW_OUT)/$(1)/pdn.odb $(STAGE_COMMON) flow/tcl/global_place.tcl))
$(FLOW_OUT)/$(1)/global.odb: $(FLOW_OUT)/$(1)/global.inputs
	$$(call OPENROAD_STAGE,$(1),global_place)

$(eval $(call STAMP,$(1),place,$(FLOW_OUT)/$(1)/global.odb $(STAGE_COMMON) flow/tcl/place.tcl \
    $(SCAN_TCL) flow/tcl/spares.tcl flow/tcl/report.tcl))
$(FLOW_OUT)/$(1)/place.odb: $(FLOW_OUT)/$(1)/place.inputs
	$$(call OPENROAD_STAGE,$(1),place)

$(eval $(call STAMP,$(1),cts,$(FLOW_OUT)/$(1)/place.odb $(STAGE_COMMON) flow/tcl/repair.tcl flow/tcl/port_registers.tcl flow/tcl/compare_margin.tcl flow/tcl/cts.tcl))
$(FLOW_OUT)/$(1)/cts.odb: $(FLOW_OUT)/$(1)/cts.inputs
	CORNERS="$(REPAIR_CORNERS)" $$(call OPENROAD_STAGE,$(1),cts)

$(eval $(call STAMP,$(1),grt,$(FLOW_OUT)/$(1)/cts.odb $(STAGE_COMMON) flow/tcl/repair.tcl flow/tcl/compare_margin.tcl flow/tcl/spare_chain.tcl flow/tcl/global_route.tcl))
$(FLOW_OUT)/$(1)/grt.odb: $(FLOW_OUT)/$(1)/grt.inputs
	CORNERS="$(REPAIR_CORNERS)" $$(call OPENROAD_STAGE,$(1),global_route)

$(eval $(call STAMP,$(1),route,$(FLOW_OUT)/$(1)/grt.odb $(STAGE_COMMON) flow/tcl/detail_route.tcl))
$(FLOW_OUT)/$(1)/route.odb: $(FLOW_OUT)/$(1)/route.inputs
	CORNERS="$(REPAIR_CORNERS)" DROUTE_END_ITER=$(DROUTE_END_ITER) $$(call OPENROAD_STAGE,$(1),detail_route,,$(ROUTE_THREADS))

$(eval $(call STAMP,$(1),eco,$(FLOW_OUT)/$(1)/route.odb $(STAGE_COMMON) flow/tcl/repair.tcl flow/tcl/port_registers.tcl flow/tcl/compare_margin.tcl flow/tcl/eco.tcl,\
  settings DROUTE_END_ITER=$(DROUTE_END_ITER) ECO_REPAIR=$(ECO_REPAIR) ECO_REROUTE=$(ECO_REROUTE_$(1)) ECO_INPUT_SETUP_MARGIN=$(ECO_INPUT_SETUP_MARGIN_$(1))))
$(FLOW_OUT)/$(1)/eco.odb: $(FLOW_OUT)/$(1)/eco.inputs
	CORNERS="$(REPAIR_CORNERS)" DROUTE_END_ITER=$(DROUTE_END_ITER) ECO_REPAIR=$(ECO_REPAIR) ECO_REROUTE=$(ECO_REROUTE_$(1)) ECO_INPUT_SETUP_MARGIN=$(ECO_INPUT_SETUP_MARGIN_$(1)) $$(call OPENROAD_STAGE,$(1),eco,,$(ROUTE_THREADS))

$(eval $(call STAMP,$(1),close,$(FLOW_OUT)/$(1)/eco.odb $(STAGE_COMMON) flow/tcl/port_registers.tcl flow/tcl/extract.tcl flow/tcl/compare_margin.tcl flow/tcl/close.tcl,\
  settings CORNERS=$(CLOSE_CORNERS) ECO_REROUTE=$(ECO_REROUTE_$(1))))
$(FLOW_OUT)/$(1)/close.odb: $(FLOW_OUT)/$(1)/close.inputs
	CORNERS="$(CLOSE_CORNERS)" ECO_REROUTE=$(ECO_REROUTE_$(1)) $$(call OPENROAD_STAGE,$(1),close,,$(ROUTE_THREADS))

$(eval $(call STAMP,$(1),final,$(FLOW_OUT)/$(1)/close.odb $(STAGE_COMMON) flow/tcl/final.tcl))
$(FLOW_OUT)/$(1)/final.odb: $(FLOW_OUT)/$(1)/final.inputs
	CORNERS="$(REPAIR_CORNERS)" $$(call OPENROAD_STAGE,$(1),final)
$(FLOW_OUT)/$(1)/final.spef $(FLOW_OUT)/$(1)/final.def: $(FLOW_OUT)/$(1)/final.odb ;

$(eval $(call STAMP,$(1),gds,$(FLOW_OUT)/$(1)/final.odb flow/gds.sh \
    $(if $(filter ccu_top,$(1)),$(foreach block,$(BLOCKS),$(FLOW_OUT)/$(block)/final.gds))))
$(FLOW_OUT)/$(1)/final.gds: $(FLOW_OUT)/$(1)/gds.inputs
	bash flow/gds.sh $(1) $(FLOW_OUT) > $(FLOW_OUT)/$(1)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/$(1)/gds.log; exit 1; }
endef

$(foreach level,ccu_quadrant ccu_central ccu_top,$(eval $(call LEVEL_RULES,$(level))))

# BLOCK VIEWS
# One session per corner: with several corners loaded, every view gets the
# slow clock-to-output.
define BLOCK_RULES
.PHONY: abstract-$(1)
abstract-$(1): $(FLOW_OUT)/$(1)/$(1).lef $(foreach corner,ss tt ff,$(FLOW_OUT)/$(1)/$(1)_$(corner).lib)

$(eval $(call STAMP,$(1),abstract,$(FLOW_OUT)/$(1)/$(ABSTRACT_STAGE).odb $(STAGE_COMMON) flow/tcl/abstract.tcl $(FLOW_OUT)/$(1)/final.spef))
$(FLOW_OUT)/$(1)/$(1).lef $(FLOW_OUT)/$(1)/$(1)_ss.lib &: $(FLOW_OUT)/$(1)/abstract.inputs
	CORNER=ss STAGE=$(ABSTRACT_STAGE) $$(call OPENROAD_STAGE,$(1),abstract,_ss)

$(FLOW_OUT)/$(1)/$(1)_tt.lib: $(FLOW_OUT)/$(1)/abstract.inputs
	CORNER=tt STAGE=$(ABSTRACT_STAGE) $$(call OPENROAD_STAGE,$(1),abstract,_tt)

$(FLOW_OUT)/$(1)/$(1)_ff.lib: $(FLOW_OUT)/$(1)/abstract.inputs
	CORNER=ff STAGE=$(ABSTRACT_STAGE) $$(call OPENROAD_STAGE,$(1),abstract,_ff)
endef

$(foreach block,$(BLOCKS),$(eval $(call BLOCK_RULES,$(block))))

flow-clean:
	rm -rf $(FLOW_OUT)/ccu_quadrant $(FLOW_OUT)/ccu_central $(FLOW_OUT)/ccu_top
