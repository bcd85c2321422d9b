# Clock tree, routing and views of both levels

# Fast-corner Liberty beside the slow one, for the repairs after the tree
FLOW_FAST_CELL_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF)
export FLOW_FAST_CELL_LIBS

# Stages after detailed placement; the exploratory global route also starts from there
STAGE_NUMBER_cts := 7
STAGE_NUMBER_route := 8
STAGE_NUMBER_finish := 9
previous_cts := 6_detail_place
previous_route := 7_cts
previous_finish := 8_route
stage_scripts_cts = flow/cts.tcl flow/corners.tcl flow/$(1)/clock.tcl
stage_scripts_route = flow/route.tcl flow/corners.tcl flow/$(1)/eco.tcl
stage_scripts_finish = flow/finish.tcl flow/corners.tcl flow/write.tcl flow/merge_gds.py

$(foreach stage,cts route finish,$(eval $(call stage_rule,$(SLICE),$(stage),$(SLICE_SDC),)))

# Route on eight threads
$(SLICE)/8_route.odb: THREADS := 8

# The finish stage writes the DEF, the netlist and the merged GDS beside its database
SLICE_FINAL := $(SLICE)/9_finish
$(SLICE_FINAL).def $(SLICE_FINAL).v $(SLICE_FINAL).gds: $(SLICE_FINAL).odb
	@test -f $@

# Views of the routed slice, one corner a session; the slow session also writes the LEF
SLICE_VIEWS := $(SLICE)/views
define view_run
	@mkdir -p $(SLICE_VIEWS) $(SLICE)/logs
	@echo "== fba_slice routed views, $(1) corner"
	@FLOW_LEVEL=fba_slice FLOW_BUILD=$(SLICE) FLOW_SDC=$(SLICE_SDC) FLOW_CORNER=$(1) TIMING_VIEW=1 \
	FLOW_ABSTRACT_STAGE=9_finish FLOW_ABSTRACT_DIR=$(SLICE_VIEWS) \
	FLOW_CELL_LIBS="$(call cell_libs,LVT,$(kit_corner_$(1))) $(call cell_libs,SLVT,$(kit_corner_$(1)))" \
	$(PNR_RUN) $(PNR_LOG_OPTION) $(SLICE)/logs/10_views_$(1).log flow/abstract.tcl > $(SLICE)/logs/10_views_$(1).out 2>&1 \
	  || { tail -20 $(SLICE)/logs/10_views_$(1).out; exit 1; }
	@grep -E '^abstract constraints|^obstruction|^wrote' $(SLICE)/logs/10_views_$(1).out
endef

# Each corner's views are written again when the content of their inputs changes, not their dates
VIEW_INPUTS := $(SLICE_FINAL).odb $(SLICE_SDC) flow/abstract.tcl $(FLOW_COMMON) flow/fba_slice/setup.tcl
define view_sig_rule
$(SLICE)/sig/10_views_$(1).sig: $(VIEW_INPUTS) FORCE
	$$(call sign,,$(VIEW_INPUTS),$(PNR_VERSION) $(1) $(call cell_libs,LVT,$(kit_corner_$(1))) $(call cell_libs,SLVT,$(kit_corner_$(1))))
endef
$(foreach corner,slow typical fast,$(eval $(call view_sig_rule,$(corner))))

$(SLICE_VIEWS)/fba_slice.lef $(SLICE_VIEWS)/fba_slice.slow.lib &: $(SLICE)/sig/10_views_slow.sig
	$(call view_run,slow)

$(SLICE_VIEWS)/fba_slice.typical.lib: $(SLICE)/sig/10_views_typical.sig
	$(call view_run,typical)

$(SLICE_VIEWS)/fba_slice.fast.lib: $(SLICE)/sig/10_views_fast.sig
	$(call view_run,fast)

SLICE_VIEW_FILES := $(SLICE_VIEWS)/fba_slice.lef $(foreach corner,$(ABSTRACT_CORNERS),$(SLICE_VIEWS)/fba_slice.$(corner).lib)

# The top's backend reads the routed slice's slow and fast views
TOP_SLICE_VIEWS := $(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIB) $(SLICE_VIEWS)/fba_slice.fast.lib
$(foreach stage,cts route finish,$(eval $(call stage_rule,$(TOP),$(stage),$(TOP_SDC),$(TOP_SLICE_VIEWS))))
$(TOP)/7_cts.odb $(TOP)/8_route.odb $(TOP)/9_finish.odb: THREADS := 8

TOP_FINAL := $(TOP)/9_finish
$(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).gds: $(TOP_FINAL).odb
	@test -f $@

# Targets
slice-cts: $(SLICE)/7_cts.odb
slice-route: $(SLICE)/8_route.odb
slice-finish: $(SLICE_FINAL).odb
slice-views: $(SLICE_VIEW_FILES)
slice-routed: slice-finish slice-views

# Whole sign-off of the routed slice
slice-signoff: slice-routed
	$(SIGNOFF) run signoff/fba_slice.toml -j 8 --out $(BUILD)/signoff/slice_full

top-cts: $(TOP)/7_cts.odb
top-route: $(TOP)/8_route.odb
top-finish: $(TOP_FINAL).odb

.PHONY: slice-cts slice-route slice-finish slice-views slice-routed slice-signoff
.PHONY: top-cts top-route top-finish
