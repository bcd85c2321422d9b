# grenadier-fba build
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF ?= signoff

include flow/flow.mk

.PHONY: help ci bench mutants early model check-floorplan

help:
	@echo "make ci          what CI runs (bench, slice flow to global placement, equivalence, early sign-off, floorplan check)"
	@echo "make bench       testbench on the RTL through the sign-off command"
	@echo "make mutants     bench, coverage and mutants through the sign-off command"
	@echo "make early       early sign-off of both levels"
	@echo "make model       protocol model checks (outside CI)"

# Run the testbench on the RTL
bench:
	$(SIGNOFF) run signoff/fba_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Run the testbench with mutants
mutants:
	$(SIGNOFF) run signoff/fba_top.toml --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff/mutants

# Check the protocol models
model:
	$(MAKE) -C model

ci:
	bash scripts/ci.sh
