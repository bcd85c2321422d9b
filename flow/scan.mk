# Scan rules

# Stitch stage between global and detailed placement
STAGE_NUMBER_scan_stitch := 5
previous_scan_stitch := 5_global_place
stage_scripts_scan_stitch = flow/scan_stitch.tcl

$(eval $(call stage_rule,$(SLICE),scan_stitch,$(SLICE_SDC),))
$(eval $(call stage_rule,$(TOP),scan_stitch,$(TOP_SDC),$(SLICE_ABSTRACT_LEF) $(SLICE_ABSTRACT_LIB)))

slice-stitch: $(SLICE)/5_scan_stitch.odb
top-stitch: $(TOP)/5_scan_stitch.odb

# The scan outputs are compared in no mode, since the RTL ties them low and layout drives them
export EQUIV_REMOVED_PORTS := scan_out

# Shift timing of the placed slice
SLICE_SHIFT_SDC := constraints/fba_slice.shift.sdc
TOP_SHIFT_SDC := constraints/fba_top.shift.sdc

define shift_timing_rule
$(1)/reports/6_detail_place.shift.summary.rpt: $(1)/6_detail_place.odb $(2) flow/scan_stitch.tcl
	@echo "== $(notdir $(1)) shift timing"
	@FLOW_LEVEL=$(notdir $(1)) FLOW_BUILD=$(1) FLOW_SDC=$(2) FLOW_SCAN_REPORT=6_detail_place \
	$(PNR_RUN) $(PNR_LOG_OPTION) $(1)/logs/6_shift_timing.log flow/scan_stitch.tcl > $(1)/logs/6_shift_timing.out 2>&1 \
	  || { tail -20 $(1)/logs/6_shift_timing.out; exit 1; }
	@grep -E '^(timing|scan chain)' $(1)/logs/6_shift_timing.out
endef

$(eval $(call shift_timing_rule,$(SLICE),$(SLICE_SHIFT_SDC)))
$(eval $(call shift_timing_rule,$(TOP),$(TOP_SHIFT_SDC)))

slice-shift-timing: $(SLICE)/reports/6_detail_place.shift.summary.rpt
top-shift-timing: $(TOP)/reports/6_detail_place.shift.summary.rpt

# Shift simulation of the stitched netlists with the kit's cell models
SCAN_SIM := $(BUILD)/scan_sim
SCAN_SIM_ENV = SIM_RUN="$(SIM_RUN)" SIM_FILES_OPTION="$(SIM_FILES_OPTION)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" \
  SIM_DEFINE_OPTION="$(SIM_DEFINE_OPTION)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)" SIM_TIMESCALE_OPTIONS="$(SIM_TIMESCALE_OPTIONS)" \
  FLOW_PLATFORM="$(FLOW_PLATFORM)"

scan-shift-sim: $(SLICE)/6_detail_place.odb
	$(SCAN_SIM_ENV) scripts/scan_shift_sim --level fba_slice --out $(SCAN_SIM)/fba_slice \
	  --netlist $(SLICE)/6_detail_place.v --chains $(SLICE)/reports/5_scan_stitch.rpt

scan-shift-sim-top: $(TOP)/6_detail_place.odb $(SLICE)/6_detail_place.odb
	$(SCAN_SIM_ENV) scripts/scan_shift_sim --level fba_top --out $(SCAN_SIM)/fba_top \
	  --netlist $(TOP)/6_detail_place.v --chains $(TOP)/reports/5_scan_stitch.rpt \
	  --block-netlist $(SLICE)/6_detail_place.v --block-chains $(SLICE)/reports/5_scan_stitch.rpt

# The same simulation on a slice netlist with one chain link cut must fail
scan-shift-sim-bad: $(SLICE)/6_detail_place.odb
	@echo "== shift simulation on tests/cases/scan_broken_link: expect failure"
	@status=0; \
	$(SCAN_SIM_ENV) scripts/scan_shift_sim --level fba_slice --out $(SCAN_SIM)/broken_link \
	  --netlist $(SLICE)/6_detail_place.v --chains $(SLICE)/reports/5_scan_stitch.rpt \
	  --break tests/cases/scan_broken_link/link.txt > $(SCAN_SIM)/broken_link.log 2>&1 || status=$$?; \
	grep -E '^(shift: chain|SCAN SHIFT|scan_shift_sim)' $(SCAN_SIM)/broken_link.log | head -12 || true; \
	if [ $$status -eq 0 ]; then echo "FAIL the shift simulation passed a broken chain"; exit 1; fi; \
	if ! grep -q 'SCAN SHIFT FAIL' $(SCAN_SIM)/broken_link.log; then \
	  echo "FAIL the shift simulation stopped without a mismatch"; tail -20 $(SCAN_SIM)/broken_link.log; exit 1; fi; \
	echo "ok   the shift simulation failed the broken chain (exit $$status)"

# Four-state simulation of the top's RTL through reset
FOUR_STATE := $(BUILD)/four_state
FOUR_STATE_ENV = SIM_RUN="$(SIM_RUN)" SIM_FILES_OPTION="$(SIM_FILES_OPTION)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" \
  SIM_TIMESCALE_OPTIONS="$(SIM_TIMESCALE_OPTIONS)"

four-state-check:
	$(FOUR_STATE_ENV) scripts/four_state_check --out $(FOUR_STATE)/rtl --rtl rtl

# The same check on a copy of the RTL with a ready flop left without reset must fail
four-state-check-bad:
	@echo "== four-state check on tests/cases/four_state_unreset: expect failure"
	@status=0; \
	$(FOUR_STATE_ENV) scripts/four_state_check --out $(FOUR_STATE)/unreset --rtl rtl \
	  --patch tests/cases/four_state_unreset/unreset.patch > $(FOUR_STATE)/unreset.log 2>&1 || status=$$?; \
	grep -E '^(four-state|FOUR STATE)' $(FOUR_STATE)/unreset.log | head -12 || true; \
	if [ $$status -eq 0 ]; then echo "FAIL the four-state check passed an unreset flop"; exit 1; fi; \
	if ! grep -q 'FOUR STATE FAIL' $(FOUR_STATE)/unreset.log; then \
	  echo "FAIL the four-state check stopped without naming an unknown output"; tail -20 $(FOUR_STATE)/unreset.log; exit 1; fi; \
	echo "ok   the four-state check failed the unreset flop (exit $$status)"

.PHONY: slice-stitch top-stitch slice-shift-timing top-shift-timing scan-shift-sim scan-shift-sim-top scan-shift-sim-bad
.PHONY: four-state-check four-state-check-bad
