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
SLICE_RTL := $(filter-out rtl/fba_top%,$(wildcard rtl/*.sv))
TOP_RTL := $(wildcard rtl/*.sv)
SLICE_SOURCES ?= rtl/fba_pkg.sv rtl/fba_slice.sv
TOP_SOURCES ?= rtl/fba_pkg.sv rtl/fba_top.sv

# Constraints of the func mode, from constraints/ once they exist
SLICE_SDC ?= $(firstword $(wildcard constraints/fba_slice.func.sdc) $(SLICE)/temporary/fba_slice.func.sdc)
TOP_SDC ?= $(firstword $(wildcard constraints/fba_top.func.sdc) $(TOP)/temporary/fba_top.func.sdc)

# Slice abstract for the top
SLICE_ABSTRACT_LEF := $(SLICE)/abstract/fba_slice.lef
SLICE_ABSTRACT_LIB := $(SLICE)/abstract/fba_slice.lib

FLOW_COMMON := flow/setup.tcl flow/checks.tcl $(PNR_SETTINGS)
STAGES := floorplan pdn scan global_place detail_place
STAGE_NUMBER_floorplan := 2
STAGE_NUMBER_pdn := 3
STAGE_NUMBER_scan := 4
STAGE_NUMBER_global_place := 5
STAGE_NUMBER_detail_place := 6
previous_floorplan := 1_synth
previous_pdn := 2_floorplan
previous_scan := 3_pdn
previous_global_place := 4_scan
previous_detail_place := 5_global_place
stage_scripts_floorplan = flow/floorplan.tcl flow/$(1)/floorplan.tcl
stage_scripts_pdn = flow/pdn.tcl flow/$(1)/pdn.tcl
stage_scripts_scan = flow/scan_swap.tcl
stage_scripts_global_place = flow/global_place.tcl
stage_scripts_detail_place = flow/detail_place.tcl flow/write.tcl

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
	@cat $(1)/reports/synth_cells.txt
	@cp $(1)/1_synth/netlist.v $(1)/1_synth.v
endef

$(eval $(call synth_rule,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_SOURCES),,SYNTH_BLACKBOXES="" SYNTH_RESETS=core_rst_n SYNTH_PARAMETERS="" SYNTH_KEEP_MODULES=""))
$(eval $(call synth_rule,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_SOURCES),$(SLICE_ABSTRACT_LIB),SYNTH_BLACKBOXES=fba_slice SYNTH_RESETS="core_rst_n lite_rst_n" SYNTH_PARAMETERS="" SYNTH_KEEP_MODULES=fba_reset_sync))

# Layout stages of one level
define stage_rule
$(1)/sig/$(STAGE_NUMBER_$(2))_$(2).sig: $(1)/$(previous_$(2)).$(if $(filter floorplan,$(2)),v,odb) $(4) FORCE
	$$(call sign,,$(1)/$(previous_$(2)).$(if $(filter floorplan,$(2)),v,odb) $(FLOW_COMMON) flow/$(notdir $(1))/setup.tcl $(call stage_scripts_$(2),$(notdir $(1))) $(3) $(4),$(PNR_VERSION))

$(1)/$(STAGE_NUMBER_$(2))_$(2).odb: $(1)/sig/$(STAGE_NUMBER_$(2))_$(2).sig
	$$(call layout_stage,$(1),$(2),$(3))
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(SLICE),$(stage),$(SLICE_SDC),)))
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(TOP),$(stage),$(TOP_SDC),$(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIB))))

# Abstract of the placed slice
$(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIB) &: $(SLICE)/6_detail_place.odb
	@mkdir -p $(SLICE)/abstract
	FLOW_LEVEL=fba_slice FLOW_BUILD=$(SLICE) FLOW_SDC=$(SLICE_SDC) \
	$(PNR_RUN) $(PNR_LOG_OPTION) $(SLICE)/logs/7_abstract.log flow/abstract.tcl > $(SLICE)/logs/7_abstract.out 2>&1

# Pictures and checks of the placed levels, in OpenROAD itself
OPENROAD ?= openroad
doc/images/%_placed.png: $(BUILD)/%/6_detail_place.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_IMAGE=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

$(BUILD)/%/6_detail_place.def: $(BUILD)/%/6_detail_place.odb
	@test -f $@

# Equivalence of the last netlist of a run against the RTL
$(SLICE)/equiv/pass: $(SLICE)/5_global_place.odb
	$(EQUIV_JOB) fba_slice $(SLICE) "$(SLICE_SOURCES)" $(SLICE)/5_global_place.v

# Targets by level and stage
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-scan: $(SLICE)/4_scan.odb
slice-global-place: $(SLICE)/5_global_place.odb
slice-place: $(SLICE)/6_detail_place.odb
slice-abstract: $(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIB)
slice-equiv: $(SLICE)/equiv/pass
slice-image: doc/images/fba_slice_placed.png
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-global-place: $(TOP)/5_global_place.odb
top-place: $(TOP)/6_detail_place.odb
top-image: doc/images/fba_top_placed.png

# What CI runs of the flow: the slice through global placement, its proof, the placed DEF and the floorplan check
flow-ci: slice-global-place slice-equiv slice-place slice-check

slice-check: $(SLICE)/6_detail_place.def
	FLOW_LEVEL=fba_slice FLOW_BUILD=$(SLICE) FLOW_DEF=$< \
	$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

top-check: $(TOP)/6_detail_place.def
	FLOW_LEVEL=fba_top FLOW_BUILD=$(TOP) FLOW_DEF=$< \
	$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: FORCE slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-place slice-abstract slice-equiv slice-image
.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-place top-image flow-ci slice-check top-check
FORCE:
