# Pinfish-CCU build entry points
SHELL := /bin/bash
LEVELS := ccu_quadrant ccu_central ccu_top
THREADS ?= 4

.PHONY: help ci model bench lint pictures clean

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       sign-off's design and bench groups at every level"
	@echo "make model       the Murphi models (needs rumur, outside CI)"
	@echo "make lint        Verilator lint of the RTL"
	@echo "make synth-LEVEL, floorplan-LEVEL, place-LEVEL   flow stages, LEVEL in $(LEVELS)"

# CHECKS
ci:
	bash scripts/ci.sh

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
