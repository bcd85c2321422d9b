# Hand-off constraints of both levels, resolved to numbers at each corner

HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_LEVELS := fba_slice fba_top
HANDOFF_MODES := func shift
HANDOFF_SDC_CHECK := scripts/check_handoff_sdc
HANDOFF_SDC_SCRIPTS := flow/write_handoff_sdc.tcl flow/handoff_timing.tcl flow/checks.tcl

# Sign-off runs, whose slacks the check compares with and whose parasitics the sessions read. make
# signoff leaves each level's whole run there; where none is found, a slack run is made in its place.
SLACK_OUT = $(BUILD)/signoff/$(1)
handoff_def_fba_slice := $(SLICE_FINAL).def
handoff_def_fba_top := $(TOP_FINAL).def
slack_inputs_fba_slice := $(SLICE_FINAL).def constraints/fba_slice.func.sdc constraints/fba_slice.shift.sdc signoff/fba_slice.toml
slack_inputs_fba_top := $(TOP_FINAL).def constraints/fba_top.func.sdc constraints/fba_top.shift.sdc signoff/fba_top.toml \
  $(SLICE_VIEW_FILES)

define slack_rule
$(call SLACK_OUT,$(1))/report.json: $(slack_inputs_$(1))
	@echo "== sign-off slack of $(1)"
	$(SIGNOFF) run signoff/$(1).toml --only slack -j 2 --out $(call SLACK_OUT,$(1))
	@test -s $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call slack_rule,$(level))))

signoff-slack: $(foreach level,$(HANDOFF_LEVELS),$(call SLACK_OUT,$(level))/report.json)

# Copy the kit's sequential Liberty without the condition on the clock gates' CLK to GCLK arcs.
# With the condition the timer passes no edge through a gate whose test enable is held at 1, and
# mode shift would leave every gated register untimed, where the sign-off times them.
HANDOFF_LIBERTY := $(HANDOFF_SDC_DIR)/liberty
$(HANDOFF_LIBERTY)/%.lib: $(FLOW_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	@test $$(grep -c 'clock_gating_integrated_cell' $@.new) -gt 0
	@mv $@.new $@

handoff_seq_libs = $(patsubst $(FLOW_LIB_DIR)/%,$(HANDOFF_LIBERTY)/%,$(filter %_SEQ_$(1)_$(kit_corner_$(2))_nldm_220123.lib,$(call cell_libs,$(1),$(kit_corner_$(2)))))
handoff_libs = $(foreach vt,LVT SLVT,$(call handoff_seq_libs,$(vt),$(2)) $(filter-out %_SEQ_%,$(call cell_libs,$(vt),$(kit_corner_$(2))))) \
  $(FLOW_MACRO_LIBS) $(if $(filter fba_top,$(1)),$(SLICE_VIEWS)/fba_slice.$(2).lib)
handoff_lefs = $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) $(if $(filter fba_top,$(1)),$(SLICE_ABSTRACT_LEF))

# Environment of one session. Arguments: level, mode, corner.
handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" HANDOFF_LEFS="$(call handoff_lefs,$(1))" FLOW_TECH_LEF=$(FLOW_TECH_LEF) \
  HANDOFF_DEF=$(handoff_def_$(1)) HANDOFF_SPEF=$(call SLACK_OUT,$(1))/parasitics/$(kit_corner_$(3)).spef

# Write each level, mode and corner in a session of its own in the open timer, whose branch of the
# sign-off's helper picks the reference register as the sign-off does. Arguments: level, mode, corner.
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(1).$(2).$(3).sdc: $(handoff_def_$(1)) $(call SLACK_OUT,$(1))/report.json constraints/$(1).$(2).sdc \
  $(HANDOFF_SDC_SCRIPTS) $(call handoff_libs,$(1),$(3)) $(call handoff_lefs,$(1))
	@mkdir -p $(HANDOFF_SDC_DIR)/logs
	@echo "== hand-off constraints $(1) $(2) $(3)"
	@$(call handoff_session,$(1),$(2),$(3)) HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_OUT=$$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/write_handoff_sdc.tcl \
	  > $(HANDOFF_SDC_DIR)/logs/write.$(1).$(2).$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_SDC_DIR)/logs/write.$(1).$(2).$(3).log; exit 1; }
	@grep '^handoff_sdc .* wrote' $(HANDOFF_SDC_DIR)/logs/write.$(1).$(2).$(3).log

$(HANDOFF_SDC_DIR)/check/$(1).$(2).$(3).result: $(HANDOFF_SDC_DIR)/$(1).$(2).$(3).sdc flow/check_handoff_sdc.tcl
	$$(call handoff_check_run,$(1),$(2),$(3),$$<,$$@)
endef

# Time one written file alone. Arguments: level, mode, corner, file, result.
define handoff_check_run
	@mkdir -p $(dir $(5))
	@echo "== hand-off constraints $(1) $(2) $(3), timed alone from $(4)"
	@$(call handoff_session,$(1),$(2),$(3)) HANDOFF_OUT=$(4) HANDOFF_RESULT=$(5) \
	$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/check_handoff_sdc.tcl > $(5).log 2>&1 \
	  || { tail -20 $(5).log; exit 1; }
	@grep '^hand-off check' $(5).log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(ABSTRACT_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(ABSTRACT_CORNERS),\
  $(HANDOFF_SDC_DIR)/$(level).$(mode).$(corner).sdc)))
HANDOFF_SDC_RESULTS := $(patsubst $(HANDOFF_SDC_DIR)/%.sdc,$(HANDOFF_SDC_DIR)/check/%.result,$(HANDOFF_SDC_FILES))
handoff_sdc_compare = $(HANDOFF_SDC_CHECK) --results $(1) \
  $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(call SLACK_OUT,$(level))/report.json \
    $(foreach file,$(filter-out signoff/% $(SLICE_VIEW_FILES),$(slack_inputs_$(level))),--input $(level)=$(file)))

handoff-sdc: $(HANDOFF_SDC_FILES)

# Each file alone against the sign-off's slacks of its level, mode and corner, within 1 ps
handoff-sdc-check: $(HANDOFF_SDC_RESULTS)
	@echo "== hand-off constraints against the sign-off's slacks"
	@$(call handoff_sdc_compare,$(HANDOFF_SDC_DIR)/check) > $(HANDOFF_SDC_DIR)/check/compare.new \
	  || { cat $(HANDOFF_SDC_DIR)/check/compare.new; exit 1; }
	@mv $(HANDOFF_SDC_DIR)/check/compare.new $(HANDOFF_SDC_DIR)/check/compare.txt
	@cat $(HANDOFF_SDC_DIR)/check/compare.txt

# The slice's slow func file with the input delay of wb_valid, which starts its worst setup path, 5 ps
# later must fail the check
HANDOFF_SDC_BAD := $(HANDOFF_SDC_DIR)/bad
handoff-sdc-bad: $(HANDOFF_SDC_DIR)/fba_slice.func.slow.sdc
	@echo "== hand-off constraint check on a file with one port delay 5 ps later: expect failure"
	@mkdir -p $(HANDOFF_SDC_BAD)
	@awk '/^set_input_delay .* -max .*\[get_ports \{wb_valid\}\]$$/ { $$2 = sprintf("%.3f", $$2 + 5); changed++ } { print } \
	  END { if (changed != 1) exit 1 }' $< > $(HANDOFF_SDC_BAD)/fba_slice.func.slow.sdc \
	  || { echo "FAIL hand-off constraint bad input: no single -max input delay of wb_valid in $<"; exit 1; }
	@diff $< $(HANDOFF_SDC_BAD)/fba_slice.func.slow.sdc || true
	$(call handoff_check_run,fba_slice,func,slow,$(HANDOFF_SDC_BAD)/fba_slice.func.slow.sdc,$(HANDOFF_SDC_BAD)/fba_slice.func.slow.result)
	@status=0; $(HANDOFF_SDC_CHECK) --results $(HANDOFF_SDC_BAD) --modes func --corners slow \
	  --level fba_slice=$(call SLACK_OUT,fba_slice)/report.json > $(HANDOFF_SDC_BAD)/check.log 2>&1 || status=$$?; \
	cat $(HANDOFF_SDC_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "FAIL the hand-off constraint check passed a delay moved by 5 ps"; exit 1; fi; \
	if ! grep -qE '^fba_slice +func +slow +setup .* FAIL$$' $(HANDOFF_SDC_BAD)/check.log; then \
	  echo "FAIL the hand-off constraint check failed for another reason"; exit 1; fi; \
	echo "ok   the hand-off constraint check failed the delay moved by 5 ps (exit $$status)"

.PHONY: signoff-slack handoff-sdc handoff-sdc-check handoff-sdc-bad
