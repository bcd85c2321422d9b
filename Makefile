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
	@echo "make bench-mixed-cases  write rate of one-sector, random mixed, C6, A and B, 32 entries, 80-cycle responses (outside CI)"
	@echo "make bench-entries-16   write rate of one-sector, random mixed, C6, A and B, 16 entries, 50-cycle responses (outside CI)"
	@echo "make signoff     both levels to GDS, the sign-off command on each, and the project's own checks (hours)"
	@echo "make handoff     the hand-off views of both levels under build/handoff"
	@echo "make handoff-sdc-check  each level's constraints per mode and corner, resolved and timed alone against the sign-off's slacks"
	@echo "make early       early sign-off of both levels"
	@echo "make model       protocol model checks (outside CI)"

# Run the testbench on the RTL
bench:
	$(SIGNOFF) run signoff/fba_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Run the testbench with coverage and mutants
mutants:
	$(SIGNOFF) run signoff/fba_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/mutants

# Run one-sector tiles, random mixed sizes, the C6 sequence and cases A and B at 16 entries and 50-cycle write responses (outside CI)
bench-entries-16:
	SIM_RUN="$(SIM_RUN)" SIM_FILES_OPTION="$(SIM_FILES_OPTION)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" \
	SIM_TIMESCALE_OPTIONS="$(SIM_TIMESCALE_OPTIONS)" SIM_DEFINE_OPTION="$(SIM_DEFINE_OPTION)" \
	scripts/bench_write_rate --entries 16 --out $(BUILD)/entries_16 --seed 0

# Run the same sequences at the built 32 entries and 80-cycle write responses (outside CI)
bench-mixed-cases:
	SIM_RUN="$(SIM_RUN)" SIM_FILES_OPTION="$(SIM_FILES_OPTION)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" \
	SIM_TIMESCALE_OPTIONS="$(SIM_TIMESCALE_OPTIONS)" SIM_DEFINE_OPTION="$(SIM_DEFINE_OPTION)" \
	scripts/bench_write_rate --entries 32 --out $(BUILD)/mixed_cases --seed 0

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

# Collect the views that a chip integrator takes: both levels' GDS, netlists, SPEF and constraints, the
# slice's abstract and timing models, the budget sheet and the flat timing reports, with their digests
HANDOFF := $(BUILD)/handoff
HANDOFF_INPUTS = $(foreach suffix,gds v def spef,$(SLICE_FINAL).$(suffix) $(TOP_FINAL).$(suffix)) \
  $(SLICE_VIEW_FILES) $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE_VIEWS)/fba_slice.$(corner).sdc) \
  $(wildcard constraints/fba_slice.*.sdc constraints/fba_top.*.sdc) doc/plan.rst
HANDOFF_FLAT_REPORTS = $(foreach corner,$(ABSTRACT_CORNERS),$(foreach report,summary setup hold,$(FLAT)/$(corner)/$(report).rpt))
handoff: slice-routed top-finish handoff-sdc-check
	@echo "== hand-off views in $(HANDOFF)"
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "FAIL hand-off: $$file is missing or empty"; exit 1; }; \
	done
	@test $$(ls constraints/fba_slice.*.sdc constraints/fba_top.*.sdc | wc -l) -eq 4 \
	  || { echo "FAIL hand-off: constraints/ must hold the func and shift constraints of both levels"; exit 1; }

	@# Flat timing must have run on the finished levels as they are now
	@for report in $(HANDOFF_FLAT_REPORTS); do \
	  test -s $$report || { echo "FAIL hand-off: $$report is missing; run make flat-timing first"; exit 1; }; \
	  for level in $(FLAT_INPUTS); do \
	    test $$report -nt $$level || { echo "FAIL hand-off: $$report is older than $$level; run make flat-timing again"; exit 1; }; \
	  done; \
	done
	@for corner in $(ABSTRACT_CORNERS); do \
	  test "$$(tail -1 $(FLAT)/$$corner/summary.rpt)" = end \
	    || { echo "FAIL hand-off: $(FLAT)/$$corner/summary.rpt is incomplete"; exit 1; }; \
	done

	@# Each timing model must come from constraints without a driving cell
	@for corner in $(ABSTRACT_CORNERS); do \
	  if grep -n 'set_driving_cell' $(SLICE_VIEWS)/fba_slice.$$corner.sdc; then \
	    echo "FAIL hand-off: $(SLICE_VIEWS)/fba_slice.$$corner.sdc sets a driving cell"; exit 1; \
	  fi; \
	done
	@echo "ok   the timing models' constraints set no driving cell"

	@# Copy the levels. One extraction with the kit's single set of RC rules serves every corner.
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/fba_slice/abstract $(HANDOFF)/fba_top $(addprefix $(HANDOFF)/flat/,$(ABSTRACT_CORNERS))
	@for suffix in gds v def; do \
	  cp $(SLICE_FINAL).$$suffix $(HANDOFF)/fba_slice/fba_slice.$$suffix; \
	  cp $(TOP_FINAL).$$suffix $(HANDOFF)/fba_top/fba_top.$$suffix; \
	done
	@for corner in $(ABSTRACT_CORNERS); do \
	  cp $(SLICE_FINAL).spef $(HANDOFF)/fba_slice/fba_slice.$$corner.spef; \
	  cp $(TOP_FINAL).spef $(HANDOFF)/fba_top/fba_top.$$corner.spef; \
	  cp $(SLICE_VIEWS)/fba_slice.$$corner.lib $(SLICE_VIEWS)/fba_slice.$$corner.sdc $(HANDOFF)/fba_slice/abstract/; \
	done
	@cp $(SLICE_VIEWS)/fba_slice.lef $(HANDOFF)/fba_slice/abstract/
	@cp constraints/fba_slice.*.sdc $(HANDOFF)/fba_slice/
	@cp constraints/fba_top.*.sdc $(HANDOFF)/fba_top/

	@# Add each level's constraints of every mode and corner with the port reference resolved, which
	@# stand without the sign-off's helper and passed handoff-sdc-check above
	@for level in $(HANDOFF_LEVELS); do \
	  cp $(HANDOFF_SDC_DIR)/$$level.*.*.sdc $(HANDOFF)/$$level/; \
	  test $$(ls $(HANDOFF)/$$level/$$level.*.*.sdc | wc -l) -eq 6 \
	    || { echo "FAIL hand-off: $(HANDOFF)/$$level lacks one of its six resolved constraint files"; exit 1; }; \
	done
	@cp $(HANDOFF_SDC_DIR)/check/compare.txt $(HANDOFF)/constraints_check.txt

	@# Write the netlist that flat timing links: the slice's module, then the top that instantiates it
	@cat $(SLICE_FINAL).v $(TOP_FINAL).v > $(HANDOFF)/fba_top/fba_top.full.v
	@test $$(grep -c '^module ' $(HANDOFF)/fba_top/fba_top.full.v) -eq 2 \
	  || { echo "FAIL hand-off: fba_top.full.v holds other than the two modules fba_slice and fba_top"; exit 1; }

	@# Copy the flat timing reports and write the budget sheet
	@for report in $(HANDOFF_FLAT_REPORTS); do \
	  cp $$report $(HANDOFF)/flat/$$(basename $$(dirname $$report))/; \
	done
	scripts/budget_sheet --lef $(SLICE_VIEWS)/fba_slice.lef --sdc constraints/fba_slice.func.sdc \
	  --sdc constraints/fba_slice.shift.sdc --plan doc/plan.rst --out $(HANDOFF)/budget_sheet.rst

	@# List every file with its digest and size
	@{ echo "# grenadier-fba hand-off views, one line a file with its sha256, its size in bytes and its path"; \
	  echo "# fba_top.gds holds the layout of each slice, merged at the top's finish. The kit has no layout of either SRAM, so both stand as empty black boxes."; \
	  echo "# Each level's SPEF comes from one extraction with the kit's only set of RC rules. Its slow, typical and fast files are copies of that extraction."; \
	  echo "# fba_top.full.v is the slice's netlist followed by the top's, which instantiates the slice eight times. It keeps the hierarchy, and flat timing links it."; \
	  echo "# The SDC files beside the slice's abstract are its func constraints without set_driving_cell, from which each corner's timing model was written."; \
	  echo "# LEVEL.MODE.CORNER.sdc holds the constraints with the core clock's port reference resolved to numbers at that corner, and needs no other file. LEVEL.MODE.sdc sources the sign-off's helper."; \
	  cd $(HANDOFF) && find . -type f ! -name 'MANIFEST*' | sort | while read -r file; do \
	    echo "$$(sha256sum $$file | cut -d' ' -f1)  $$(stat -c %s $$file)  $${file#./}"; \
	  done; } > $(HANDOFF)/MANIFEST.new
	@mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@echo "hand-off views in $(HANDOFF):"; cat $(HANDOFF)/MANIFEST
