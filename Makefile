# grenadier-fba build
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF ?= signoff

include flow/flow.mk

.PHONY: help ci bench bench-entries-16 bench-mixed-cases mutants early model check-floorplan signoff handoff power-sources power-sources-check

help:
	@echo "make ci          what CI runs (bench, slice flow to global placement, equivalence, early sign-off, floorplan check)"
	@echo "make bench       testbench on the RTL through the sign-off command"
	@echo "make mutants     bench, coverage and mutants through the sign-off command"
	@echo "make bench-mixed-cases  write rate of the mixed-size cases A and B at 80-cycle responses (outside CI)"
	@echo "make signoff     both levels to GDS, the sign-off command on each, and the project's own checks (hours)"
	@echo "make handoff     the hand-off views of both levels under build/handoff"
	@echo "make early       early sign-off of both levels"
	@echo "make model       protocol model checks (outside CI)"

# Run the testbench on the RTL
bench:
	$(SIGNOFF) run signoff/fba_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Run the testbench with coverage and mutants
mutants:
	$(SIGNOFF) run signoff/fba_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/mutants

# Run the testbench with 16 in-flight entries per slice and 50-cycle write responses (outside CI)
bench-entries-16:
	SIM_RUN="$(SIM_RUN)" SIM_FILES_OPTION="$(SIM_FILES_OPTION)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" \
	SIM_TIMESCALE_OPTIONS="$(SIM_TIMESCALE_OPTIONS)" SIM_DEFINE_OPTION="$(SIM_DEFINE_OPTION)" \
	scripts/bench_entries_16 --out $(BUILD)/entries_16 --seed 0

# Run mixed-size cases A and B with the built entries and 80-cycle write responses (outside CI)
bench-mixed-cases:
	SIM_RUN="$(SIM_RUN)" SIM_FILES_OPTION="$(SIM_FILES_OPTION)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" \
	SIM_TIMESCALE_OPTIONS="$(SIM_TIMESCALE_OPTIONS)" \
	scripts/bench_mixed_cases --out $(BUILD)/mixed_cases --seed 0

# Check the protocol models
model:
	$(MAKE) -C model

ci:
	bash scripts/ci.sh

# Rebuild every level to GDS and judge it, outside CI
signoff:
	BUILD=$(BUILD) SIGNOFF=$(SIGNOFF) bash scripts/signoff.sh

# Write the top's IR-drop feed points from the bump array of its power grid stage, and check that
# the committed file is the one that the grid gives
power-sources: $(TOP)/3_pdn.odb
	python3 scripts/power_sources.py $(TOP)/reports/bumps.txt signoff/fba_top.power.toml

power-sources-check: $(TOP)/3_pdn.odb
	@mkdir -p $(BUILD)/power_sources
	python3 scripts/power_sources.py $(TOP)/reports/bumps.txt $(BUILD)/power_sources/fba_top.power.toml
	@cmp signoff/fba_top.power.toml $(BUILD)/power_sources/fba_top.power.toml \
	  && echo "ok   signoff/fba_top.power.toml matches the bump array of $(TOP)/3_pdn.odb"

# Collect the views that a chip integrator takes: GDS, LEF, Liberty by corner, netlists, SPEF and
# constraints, with a list of their digests
HANDOFF := $(BUILD)/handoff
handoff: slice-routed top-finish
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/fba_slice $(HANDOFF)/fba_top
	cp $(SLICE)/9_finish.gds $(SLICE)/9_finish.v $(SLICE)/9_finish.spef $(SLICE)/9_finish.def $(HANDOFF)/fba_slice/
	cp $(SLICE_VIEWS)/fba_slice.lef $(SLICE_VIEWS)/fba_slice.*.lib $(HANDOFF)/fba_slice/
	cp constraints/fba_slice.*.sdc $(HANDOFF)/fba_slice/
	cp $(TOP)/9_finish.gds $(TOP)/9_finish.v $(TOP)/9_finish.spef $(TOP)/9_finish.def $(HANDOFF)/fba_top/
	cp constraints/fba_top.*.sdc $(HANDOFF)/fba_top/
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views in $(HANDOFF):"; cat $(HANDOFF)/MANIFEST
