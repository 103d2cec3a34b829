# Pinfish-CCU build entry points
SHELL := /bin/bash
LEVELS := ccu_quadrant ccu_central ccu_top
THREADS ?= 4

.PHONY: help ci model bench lint clean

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

clean:
	rm -rf build/*
