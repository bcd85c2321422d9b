# Implementation flow rules

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
SLICE := $(BUILD)/fba_slice
TOP := $(BUILD)/fba_top

# Kit files, read where the kit keeps them
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR := $(FLOW_PLATFORM)/lib/NLDM
FLOW_VTS := L SLVT
cell_libs = $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
FLOW_CELL_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)
FLOW_MACROS := fakeram_256x128 fakeregfile_64x64
FLOW_MACRO_LIBS := $(foreach macro,$(FLOW_MACROS),$(FLOW_LIB_DIR)/$(macro).lib)
FLOW_TECH_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS := $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
FLOW_MACRO_LEFS := $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)

# Cells kept out of the netlist: the kit's congested sizes, scan flops (swapped in later),
# DFFHQx4 (no scan twin), falling-edge flops, latches and clock gates other than the wrapper's
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
FLOW_KEEP_USE := ICGx1_ASAP7_75t_L

# RTL of each level; the slice reads its own files, the top reads all and boxes the slice
SLICE_RTL := rtl/fba_pkg.sv rtl/fba_clock_gate.sv rtl/fba_header_ram.sv rtl/fba_sector_ram.sv $(wildcard rtl/fba_slice*.sv)
TOP_RTL := $(wildcard rtl/*.sv)
SLICE_SOURCES ?= rtl/fba_pkg.sv rtl/fba_slice.sv
TOP_SOURCES ?= rtl/fba_pkg.sv rtl/fba_top.sv

# Constraints of the func mode
SLICE_SDC ?= constraints/fba_slice.func.sdc
TOP_SDC ?= constraints/fba_top.func.sdc

# Slice views for the top: the routed slice's LEF and a timing view for each corner, which
# flow/backend.mk writes. The top's own flow reads the slow view, and the fast one after the clock
# tree; sign-off reads all three. The placed slice's abstract is still made by slice-abstract.
SLICE_ABSTRACT_LEF := $(SLICE)/views/fba_slice.lef
SLICE_ABSTRACT_LIB := $(SLICE)/views/fba_slice.slow.lib
ABSTRACT_CORNERS := slow typical fast
kit_corner_slow := SS
kit_corner_typical := TT
kit_corner_fast := FF
SLICE_ABSTRACT_LIBS := $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE)/views/fba_slice.$(corner).lib)
SLICE_PLACED_ABSTRACT := $(SLICE)/abstract/fba_slice.lef $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE)/abstract/fba_slice.$(corner).lib)

FLOW_COMMON := flow/setup.tcl flow/checks.tcl $(PNR_SETTINGS)
STAGES := floorplan pdn scan global_place detail_place
STAGE_NUMBER_floorplan := 2
STAGE_NUMBER_pdn := 3
STAGE_NUMBER_scan := 4
STAGE_NUMBER_global_place := 5
STAGE_NUMBER_detail_place := 6
STAGE_NUMBER_global_route := 7
previous_floorplan := 1_synth
previous_pdn := 2_floorplan
previous_scan := 3_pdn
previous_global_place := 4_scan
previous_detail_place := 5_scan_stitch
previous_global_route := 6_detail_place
stage_scripts_floorplan = flow/floorplan.tcl flow/$(1)/floorplan.tcl
stage_scripts_pdn = flow/pdn.tcl flow/$(1)/pdn.tcl
stage_scripts_scan = flow/scan_swap.tcl
stage_scripts_global_place = flow/global_place.tcl flow/$(1)/place.tcl
stage_scripts_detail_place = flow/detail_place.tcl flow/write.tcl
stage_scripts_global_route = flow/global_route.tcl

# Rewrite a signature only when its content changes, so that a stage reruns only when its inputs do
define sign
	@mkdir -p $(dir $@)
	@{ sha256sum $(2); echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Run one layout stage and log its time
define layout_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "== $(notdir $(1)) $(2)"
	@start=$$SECONDS; \
	FLOW_LEVEL=$(notdir $(1)) FLOW_STAGE=$(2) FLOW_BUILD=$(1) FLOW_SDC=$(3) \
	$(PNR_RUN) $(PNR_LOG_OPTION) $(1)/logs/$(STAGE_NUMBER_$(2))_$(2).log flow/$(if $(filter scan,$(2)),scan_swap,$(2)).tcl \
	  > $(1)/logs/$(STAGE_NUMBER_$(2))_$(2).out 2>&1 \
	  || { tail -20 $(1)/logs/$(STAGE_NUMBER_$(2))_$(2).out; exit 1; }; \
	echo "$(2) $$((SECONDS - start)) s" | tee -a $(1)/reports/runtime.txt
endef

export FLOW_PLATFORM FLOW_TECH_LEF FLOW_CELL_LEFS FLOW_MACRO_LEFS FLOW_CELL_LIBS FLOW_MACRO_LIBS FLOW_DONT_USE
export FLOW_SETTINGS := $(PNR_SETTINGS)

# Synthesis of one level
define synth_rule
$(1)/sig/1_synth.sig: FORCE
	$$(call sign,,$(2) $(4) $(SYNTH_SCRIPT) tools/tools.mk $(3) $(5),$(SYNTH_VERSION) $(4) $(FLOW_CELL_LIBS) $(FLOW_DONT_USE) $(SYNTH_EFFORT))

$(1)/1_synth.v: $(1)/sig/1_synth.sig
	@mkdir -p $(1)/1_synth $(1)/logs $(1)/reports
	@echo "== $(notdir $(1)) synth"
	@start=$$$$SECONDS; \
	SYNTH_TOP=$(notdir $(1)) SYNTH_OUT=$(1)/1_synth SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIBS="$(FLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS) $(5)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_KEEP_USE="$(FLOW_KEEP_USE)" SYNTH_RTL_DIR=rtl \
	SYNTH_SOURCES="$(4)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff $(6) \
	$(SYNTH_RUN) > $(1)/logs/1_synth.log 2>&1 || { tail -20 $(1)/logs/1_synth.log; exit 1; }; \
	echo "synth $$$$((SECONDS - start)) s" | tee -a $(1)/reports/runtime.txt
	@grep -E 'FLOW-040|PROOF-001' $(1)/logs/1_synth.log
	@cp $(1)/1_synth/summary.txt $(1)/reports/synth_cells.txt
	@{ echo "commit $$$$(git rev-parse --short HEAD 2>/dev/null || echo none)"; \
	  echo "rtl_sha256 $$$$(cat $(2) | sha256sum | cut -c1-12)"; \
	  echo "rtl_uncommitted $$$$(git status --porcelain -- rtl 2>/dev/null | wc -l)"; } > $(1)/reports/rtl_state.txt
	@cat $(1)/reports/synth_cells.txt
	@cp $(1)/1_synth/netlist.v $(1)/1_synth.v
endef

$(eval $(call synth_rule,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_SOURCES),,SYNTH_BLACKBOXES="" SYNTH_RESETS=core_rst_n SYNTH_PARAMETERS="" SYNTH_KEEP_MODULES=""))
$(eval $(call synth_rule,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_SOURCES),$(SLICE_ABSTRACT_LIB),SYNTH_BLACKBOXES=fba_slice SYNTH_RESETS="core_rst_n lite_rst_n" SYNTH_PARAMETERS="" SYNTH_KEEP_MODULES="fba_reset_sync fba_scan_gate"))

# Layout stages of one level
define stage_rule
$(1)/sig/$(STAGE_NUMBER_$(2))_$(2).sig: $(1)/$(previous_$(2)).$(if $(filter floorplan,$(2)),v,odb) $(4) FORCE
	$$(call sign,,$(1)/$(previous_$(2)).$(if $(filter floorplan,$(2)),v,odb) $(FLOW_COMMON) flow/$(notdir $(1))/setup.tcl $(call stage_scripts_$(2),$(notdir $(1))) $(3) $(4),$(PNR_VERSION))

$(1)/$(STAGE_NUMBER_$(2))_$(2).odb: $(1)/sig/$(STAGE_NUMBER_$(2))_$(2).sig
	$$(call layout_stage,$(1),$(2),$(3))
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(SLICE),$(stage),$(SLICE_SDC),)))
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(TOP),$(stage),$(TOP_SDC),$(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIB))))

# A first global route, for the congestion and the timing on routed wires
$(eval $(call stage_rule,$(SLICE),global_route,$(SLICE_SDC),))
$(eval $(call stage_rule,$(TOP),global_route,$(TOP_SDC),$(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIB)))

# Abstract of the placed slice, one corner per session; the slow session also writes the LEF
define abstract_run
	@mkdir -p $(SLICE)/abstract $(SLICE)/logs
	@echo "== fba_slice abstract, $(1) corner"
	@FLOW_LEVEL=fba_slice FLOW_BUILD=$(SLICE) FLOW_SDC=$(SLICE_SDC) FLOW_CORNER=$(1) TIMING_VIEW=1 \
	FLOW_CELL_LIBS="$(call cell_libs,LVT,$(kit_corner_$(1))) $(call cell_libs,SLVT,$(kit_corner_$(1)))" \
	$(PNR_RUN) $(PNR_LOG_OPTION) $(SLICE)/logs/7_abstract_$(1).log flow/abstract.tcl > $(SLICE)/logs/7_abstract_$(1).out 2>&1 \
	  || { tail -20 $(SLICE)/logs/7_abstract_$(1).out; exit 1; }
	@grep -E '^abstract constraints' $(SLICE)/logs/7_abstract_$(1).out
endef

ABSTRACT_INPUTS := $(SLICE)/6_detail_place.odb $(SLICE_SDC) flow/abstract.tcl
$(SLICE)/abstract/fba_slice.lef $(SLICE)/abstract/fba_slice.slow.lib &: $(ABSTRACT_INPUTS)
	$(call abstract_run,slow)

$(SLICE)/abstract/fba_slice.typical.lib: $(ABSTRACT_INPUTS)
	$(call abstract_run,typical)

$(SLICE)/abstract/fba_slice.fast.lib: $(ABSTRACT_INPUTS)
	$(call abstract_run,fast)

# The top's synthesis reads the slice's timing view
$(TOP)/sig/1_synth.sig: $(SLICE_ABSTRACT_LIB)

# Pictures and checks of the placed levels, in OpenROAD itself
OPENROAD ?= openroad
doc/images/%_placed.png: $(BUILD)/%/6_detail_place.def flow/picture.tcl
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_IMAGE=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }
	@grep '^saved' $(BUILD)/$*/logs/picture.log

# Pictures of the finished levels, with their wires
doc/images/%_routed.png: $(BUILD)/%/9_finish.def flow/picture.tcl
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_IMAGE=$@ FLOW_PICTURE_STAGE=9_finish \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/$*/logs/picture_routed.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/picture_routed.log; exit 1; }
	@grep '^saved' $(BUILD)/$*/logs/picture_routed.log

slice-routed-image: doc/images/fba_slice_routed.png
top-routed-image: doc/images/fba_top_routed.png

# Congestion map of the placed top from OpenROAD's own global route, outside CI (about ten minutes)
$(TOP)/reports/congestion_map.png: $(TOP)/6_detail_place.def flow/congestion_map.tcl
	@echo "== fba_top congestion map"
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=fba_top FLOW_BUILD=$(TOP) FLOW_IMAGE=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/congestion_map.tcl > $(TOP)/logs/congestion_map.log 2>&1 \
	  || { tail -20 $(TOP)/logs/congestion_map.log; exit 1; }
	@grep '^saved' $(TOP)/logs/congestion_map.log

top-congestion-map: $(TOP)/reports/congestion_map.png

$(BUILD)/%/6_detail_place.def: $(BUILD)/%/6_detail_place.odb
	@test -f $@

# Equivalence of the last netlist of a run, after the repairs of detailed placement, against the RTL
$(SLICE)/equiv/pass: $(SLICE)/6_detail_place.odb $(EQUIV_JOB)
	$(EQUIV_JOB) fba_slice $(SLICE) "$(SLICE_SOURCES)" $(SLICE)/6_detail_place.v

# Targets by level and stage
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-scan: $(SLICE)/4_scan.odb
slice-global-place: $(SLICE)/5_global_place.odb
slice-place: $(SLICE)/6_detail_place.odb
slice-global-route: $(SLICE)/7_global_route.odb
slice-abstract: $(SLICE_PLACED_ABSTRACT)
slice-equiv: $(SLICE)/equiv/pass
slice-image: doc/images/fba_slice_placed.png
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-global-place: $(TOP)/5_global_place.odb
top-place: $(TOP)/6_detail_place.odb
top-global-route: $(TOP)/7_global_route.odb
top-image: doc/images/fba_top_placed.png

# Early sign-off: the placed slice, and the top from its netlist
SIGNOFF ?= signoff
slice-early: $(SLICE)/6_detail_place.def
	$(SIGNOFF) run signoff/fba_slice.toml --early $< --out $(BUILD)/signoff/slice_early

top-early: $(TOP)/1_synth.v $(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIBS)
	$(SIGNOFF) run signoff/fba_top.toml --early $< --out $(BUILD)/signoff/top_early

early: slice-early top-early

# Floorplan and scan targets of the placed levels
slice-check: $(SLICE)/6_detail_place.def
	FLOW_LEVEL=fba_slice FLOW_BUILD=$(SLICE) FLOW_DEF=$< \
	$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The top is checked on its finished DEF, so that the column gaps are seen with the tree, repair, taps and fill
top-check: $(TOP)/9_finish.def
	FLOW_LEVEL=fba_top FLOW_BUILD=$(TOP) FLOW_DEF=$< \
	$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan: slice-check

# What CI runs of the flow: the slice through placement, the proof of its last netlist and the floorplan check
flow-ci: slice-global-place slice-place slice-equiv slice-check

# Run the flow's checks on bad inputs, each of which must fail for its own reason. The placed slice with
# its committed constraints passes them first, so that a failure below is the input's.
FAULTS := $(BUILD)/faults
FAULT_CASES := unconstrained unmatched illegal_macro unconnected_supply slvt_share
fault_input_unconstrained := FLOW_DEF=$(SLICE)/6_detail_place.def FLOW_SDC=tests/cases/flow_unconstrained/fba_slice.func.sdc FLOW_CHECKS="constraints unconstrained"
fault_says_unconstrained := unconstrained endpoints
fault_input_unmatched := FLOW_DEF=$(SLICE)/6_detail_place.def FLOW_SDC=tests/cases/flow_unmatched/fba_slice.func.sdc FLOW_CHECKS="constraints unconstrained"
fault_says_unmatched := constraint queries match nothing
fault_input_illegal_macro := FLOW_DEF=tests/cases/flow_illegal_macro/design.def FLOW_SDC= FLOW_CHECKS=macros
fault_says_illegal_macro := illegal macro u_sector_ram.u_file_1: orientation R90
fault_input_unconnected_supply := FLOW_DEF=tests/cases/flow_unconnected_supply/design.def FLOW_SDC= FLOW_CHECKS=supplies
fault_says_unconnected_supply := unconnected supply: flop_0/VSS
fault_input_slvt_share := FLOW_DEF=tests/cases/flow_slvt_share/design.def FLOW_SDC= FLOW_CHECKS=slvt
fault_says_slvt_share := SLVT share 66.7% over 32%

# Run one bad input through the checks; it passes only if they fail with the expected message
fault-%: $(SLICE)/6_detail_place.def
	@mkdir -p $(FAULTS)/$*/reports
	@echo "== fault case $*: expect failure with '$(fault_says_$*)'"
	@test -n '$(fault_says_$*)' || { echo "FAIL fault case $*: no such case"; exit 1; }
	@status=0; \
	FLOW_LEVEL=fba_slice FLOW_BUILD=$(FAULTS)/$* $(fault_input_$*) \
	$(PNR_RUN) flow/check_layout.tcl > $(FAULTS)/$*/check.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL fault case $*: the checks passed"; exit 1; fi; \
	if ! grep -qF '$(fault_says_$*)' $(FAULTS)/$*/check.log; then \
	  echo "FAIL fault case $*: exit $$status without the expected message"; tail -20 $(FAULTS)/$*/check.log; exit 1; fi; \
	grep -E '^(FLOW FAIL|unmatched constraint query|illegal macro|unconnected supply|cells check_layout)' $(FAULTS)/$*/check.log | head -4; \
	echo "ok   fault case $* failed as expected (exit $$status)"

# The placed slice with its committed constraints passes the same checks
flow-ci-good: $(SLICE)/6_detail_place.def
	@mkdir -p $(FAULTS)/good/reports
	@echo "== placed slice with its committed constraints: expect every check to pass"
	@FLOW_LEVEL=fba_slice FLOW_BUILD=$(FAULTS)/good FLOW_DEF=$< FLOW_SDC=$(SLICE_SDC) \
	FLOW_CHECKS="constraints unconstrained macros supplies slvt" \
	$(PNR_RUN) flow/check_layout.tcl > $(FAULTS)/good/check.log 2>&1 || { tail -20 $(FAULTS)/good/check.log; exit 1; }
	@tail -1 $(FAULTS)/good/check.log

flow-ci-faults: flow-ci-good $(addprefix fault-,$(FAULT_CASES)) check-floorplan-bad merge-gds-bad
	@echo "flow-ci-faults: every bad input failed for its own reason"

# The top's check on a copy of its finished DEF with one buffer moved into a column gap must fail
top-check-bad: $(TOP)/9_finish.def
	@echo "== top floorplan check on a finished DEF with a buffer in a column gap: expect failure"
	@mkdir -p $(FAULTS)/top_check_gap
	@GOOD_DEF=$< BAD_DEF=$(FAULTS)/top_check_gap/9_finish.def SLICE_LEF=$(SLICE)/views/fba_slice.lef \
	$(OPENROAD) -exit -no_init -no_splash tests/cases/top_check_gap/move_cell.tcl > $(FAULTS)/top_check_gap/move.log 2>&1 \
	  || { tail -20 $(FAULTS)/top_check_gap/move.log; exit 1; }
	@grep '^moved' $(FAULTS)/top_check_gap/move.log
	@status=0; \
	FLOW_LEVEL=fba_top FLOW_BUILD=$(TOP) FLOW_DEF=$(FAULTS)/top_check_gap/9_finish.def \
	$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FAULTS)/top_check_gap/check.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|     .* column gap)' $(FAULTS)/top_check_gap/check.log || true; \
	if [ $$status -eq 0 ]; then echo "FAIL the top floorplan check passed a buffer in a column gap"; exit 1; fi; \
	if ! grep -q '^FAIL 1 cells in the south column gap 2' $(FAULTS)/top_check_gap/check.log; then \
	  echo "FAIL the top floorplan check failed for another reason"; tail -20 $(FAULTS)/top_check_gap/check.log; exit 1; fi; \
	echo "ok   the top floorplan check failed the buffer in a column gap (exit $$status)"

# The floorplan check on a bad placement must fail
check-floorplan-bad:
	@echo "== floorplan check on tests/cases/floorplan_bad: expect failure"
	@mkdir -p $(FAULTS)/floorplan_bad
	@status=0; \
	FLOW_LEVEL=fba_slice FLOW_BUILD=tests/cases/floorplan_bad FLOW_DEF=tests/cases/floorplan_bad/6_detail_place.def \
	$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FAULTS)/floorplan_bad/check.log 2>&1 || status=$$?; \
	grep -E '^FAIL' $(FAULTS)/floorplan_bad/check.log || true; \
	if [ $$status -eq 0 ]; then echo "FAIL the floorplan check passed a bad placement"; exit 1; fi; \
	if ! grep -q '^FAIL' $(FAULTS)/floorplan_bad/check.log; then \
	  echo "FAIL the floorplan check stopped without naming a fault"; tail -20 $(FAULTS)/floorplan_bad/check.log; exit 1; fi; \
	echo "ok   the floorplan check failed the bad placement (exit $$status)"

.PHONY: FORCE slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-place slice-abstract slice-equiv slice-image
.PHONY: slice-routed-image top-routed-image top-synth top-floorplan top-pdn top-scan top-global-place top-place top-global-route slice-global-route top-image top-congestion-map flow-ci slice-check top-check
# The GDS merge of the placed slice without the header SRAM's LEF must stop
merge-gds-bad: $(SLICE)/6_detail_place.def
	@echo "== GDS merge with a placed macro in no LEF: expect failure"
	@mkdir -p $(FAULTS)/merge_gds_bad
	@status=0; \
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd out_file=$(FAULTS)/merge_gds_bad/bad.gds \
	  -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(FLOW_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef" \
	  -rd gds_files="$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd allow_empty="(fakeram|fakeregfile).*" -rd top=fba_slice > $(FAULTS)/merge_gds_bad/merge.log 2>&1 || status=$$?; \
	grep '^merge_gds: placed cells in no LEF' $(FAULTS)/merge_gds_bad/merge.log || true; \
	if [ $$status -eq 0 ]; then echo "FAIL the GDS merge passed a macro without its LEF"; exit 1; fi; \
	if ! grep -q '^merge_gds: placed cells in no LEF: fakeram_256x128' $(FAULTS)/merge_gds_bad/merge.log; then \
	  echo "FAIL the GDS merge stopped for another reason"; tail -20 $(FAULTS)/merge_gds_bad/merge.log; exit 1; fi; \
	echo "ok   the GDS merge stopped on the macro without its LEF (exit $$status)"

.PHONY: slice-early top-early early check-floorplan check-floorplan-bad top-check-bad flow-ci-faults flow-ci-good merge-gds-bad
FORCE:
include flow/scan.mk
include flow/backend.mk
include flow/flat.mk
include flow/handoff.mk
