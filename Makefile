# Pinfish-CCU build entry points
SHELL := /bin/bash
LEVELS := ccu_quadrant ccu_central ccu_top
THREADS ?= 4

.PHONY: help ci signoff views model bench lint pictures clean

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       sign-off's design and bench groups at every level"
	@echo "make model       the Murphi models (needs rumur, outside CI)"
	@echo "make lint        Verilator lint of the RTL"
	@echo "make signoff     every level to GDS, the sign-off command and our own checks, one summary"
	@echo "                 (SIGNOFF_RECORD=1 renews runs/signoff.csv from the whole runs)"
	@echo "make views       the hand-off views of every level (GDS, LEF, Liberty, netlist, DEF, SPEF, SDC)"
	@echo "make STAGE-LEVEL flow stages synth floorplan pdn global place cts grt route eco final gds, LEVEL in $(LEVELS)"
	@echo "make abstract-LEVEL   a partition's LEF and Liberty views, LEVEL ccu_quadrant or ccu_central"

# CHECKS
ci:
	bash scripts/ci.sh

signoff:
	FLOW_THREADS=$(THREADS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) bash scripts/signoff.sh

bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done

model:
	$(MAKE) -C model

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module ccu_top \
	  rtl/common/ccu_pkg.sv $(filter-out rtl/common/ccu_pkg.sv,$(wildcard rtl/*/*.sv)) tb/models/*.sv

# FLOW
-include flow/flow.mk

# HAND-OFF VIEWS
# Collected per level under build/views, from the flow's own outputs.
views: gds-ccu_top abstract-ccu_quadrant abstract-ccu_central
	@for level in $(LEVELS); do \
	  mkdir -p build/views/$$level; \
	  for kind in gds def v spef odb; do \
	    cp build/flow/$$level/final.$$kind build/views/$$level/$$level.$$kind || exit 1; \
	  done; \
	  cp build/flow/$$level/final_pg.v build/views/$$level/$${level}_pg.v || exit 1; \
	  for mode in func shift; do \
	    cp $(SDC_DIR)/$${level}_$$mode.sdc build/views/$$level/ || exit 1; \
	  done; \
	done
	@for level in ccu_quadrant ccu_central; do \
	  cp build/flow/$$level/$$level.lef build/flow/$$level/$${level}_*.lib build/views/$$level/ || exit 1; \
	done
	@ls -R build/views

# PICTURES
# The run records' pictures, drawn at 1,400 pixels and reduced with ImageMagick.
pictures:
	mkdir -p build/pictures runs/images
	@for level in $(LEVELS); do \
	  DB=build/flow/$$level/place.odb PNG=build/pictures/$$level.png WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads $(THREADS) flow/tcl/picture.tcl > build/pictures/$$level.log || exit 1; \
	  convert build/pictures/$$level.png -resize 640x -colors 64 runs/images/$${level}_place.png || exit 1; \
	done

clean:
	rm -rf build/*
