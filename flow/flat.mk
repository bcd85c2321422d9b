# Flat timing and the top's own layout checks

FLAT := $(BUILD)/flat
FLAT_INPUTS := $(TOP)/9_finish.v $(TOP)/9_finish.spef $(TOP)/reports/9_finish.port_reference.txt \
  $(SLICE)/9_finish.v $(SLICE)/9_finish.spef
FLAT_CHECK := scripts/check_flat_timing

# Time the finished top with each slice's netlist and parasitics, one corner a session with that
# corner's Liberty alone. Arguments: corner, report folder, and a test's hook or nothing.
define flat_run
	@mkdir -p $(2)
	@echo "== flat timing, $(1) corner$(if $(3), with $(3))"
	@FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_HOOK=$(3) \
	FLAT_CELL_LIBS="$(call cell_libs,LVT,$(kit_corner_$(1))) $(call cell_libs,SLVT,$(kit_corner_$(1)))" \
	FLAT_MACRO_LIBS="$(FLOW_MACRO_LIBS)" FLAT_MACROS="$(FLOW_MACROS)" \
	FLAT_TOP_NETLIST=$(TOP)/9_finish.v FLAT_TOP_SPEF=$(TOP)/9_finish.spef \
	FLAT_SLICE_NETLIST=$(SLICE)/9_finish.v FLAT_SLICE_SPEF=$(SLICE)/9_finish.spef FLAT_SDC=$(TOP_SDC) \
	FLAT_PORT_REFERENCE=$(TOP)/reports/9_finish.port_reference.txt \
	$(PNR_RUN) $(PNR_LOG_OPTION) $(2)/session.log flow/flat_timing.tcl > $(2)/session.out 2>&1 \
	  || { tail -20 $(2)/session.out; exit 1; }
	@grep -E '^flat $(1) (setup|hold|unconstrained|unmatched|clock_late|session|peak)' $(2)/session.out
endef

# Stop before a session when a finished level is missing. The sessions read the levels as they
# are, so build them first (slice-finish, top-finish).
define flat_inputs
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "FAIL flat timing: $$file is missing"; exit 1; }; \
	done
endef

# Three corners, one session at a time, then the check
flat-timing: override THREADS := 4
flat-timing:
	$(flat_inputs)
	$(call flat_run,slow,$(FLAT)/slow,)
	$(call flat_run,typical,$(FLAT)/typical,)
	$(call flat_run,fast,$(FLAT)/fast,)
	$(FLAT_CHECK) --reports $(FLAT)

# The check alone, on the reports of the last run
flat-check:
	$(FLAT_CHECK) --reports $(FLAT)

# Run the check on one bad input; it passes only if the check fails with the expected lines.
# Arguments: case, the check's options, a pattern, and how many lines of the output must match it.
define flat_expect_failure
	@echo "== flat check on tests/cases/flat_$(1): expect failure"
	@status=0; \
	$(FLAT_CHECK) $(2) > $(FLAT)/bad/$(1).log 2>&1 || status=$$?; \
	grep -E '^(FAIL|[0-9]+ passed)' $(FLAT)/bad/$(1).log || true; \
	if [ $$status -eq 0 ]; then echo "FAIL the flat check passed tests/cases/flat_$(1)"; exit 1; fi; \
	found=$$(grep -cE '$(3)' $(FLAT)/bad/$(1).log || true); \
	if [ "$$found" -ne $(4) ]; then \
	  echo "FAIL the flat check gave $$found of $(4) lines matching '$(3)'"; tail -20 $(FLAT)/bad/$(1).log; exit 1; fi; \
	echo "ok   the flat check failed tests/cases/flat_$(1) (exit $$status)"
endef

# A clock held late into u_slice_7, through the real sessions at the slow and fast corners, must
# fail insertion and skew. The same reports then serve the cell count cases, which judge only the
# counts that they replace.
flat-timing-bad: override THREADS := 4
flat-timing-bad:
	$(flat_inputs)
	$(call flat_run,slow,$(FLAT)/bad/clock_delay/slow,tests/cases/flat_clock_delay/hook.tcl)
	$(call flat_run,fast,$(FLAT)/bad/clock_delay/fast,tests/cases/flat_clock_delay/hook.tcl)
	$(call flat_expect_failure,clock_delay,--reports $(FLAT)/bad/clock_delay,^FAIL clock (insertion|skew) slow: ,2)
	$(call flat_expect_failure,slvt_share,--reports $(FLAT)/bad/clock_delay --cells tests/cases/flat_slvt_share/cells.rpt,^FAIL SLVT share (top|slice|flat): [0-9.]+% ,3)
	$(call flat_expect_failure,unparsed,--reports $(FLAT)/bad/clock_delay --cells tests/cases/flat_unparsed/cells.rpt,^FAIL SLVT share .* is not understood,3)
	@echo "flat-timing-bad: every bad input failed for its own reason"

.PHONY: flat-timing flat-check flat-timing-bad

# The top's rule check reads the slices' GDS without their SRAM black boxes' LEF pins, which the
# slice's own check adds; every marker of the rule that this leaves must lie on a black box
BLACK_BOX_RULE := M4.W.3
BLACK_BOX_CHECK = scripts/check_black_box_markers --rule $(BLACK_BOX_RULE) --top-def $(TOP)/9_finish.def \
  --block-def $(SLICE)/9_finish.def --lef $(SLICE_ABSTRACT_LEF) $(FLOW_MACRO_LEFS)
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/fba_top

black-box-markers:
	$(BLACK_BOX_CHECK) --violations $(TOP_SIGNOFF_OUT)/drc/violations.txt

black-box-markers-bad:
	@echo "== black box marker check on tests/cases/black_box_markers: expect failure"
	@status=0; $(BLACK_BOX_CHECK) --violations tests/cases/black_box_markers/violations.txt || status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL the black box marker check passed a marker in the spine"; exit 1; fi; \
	echo "ok   the black box marker check failed the marker in the spine (exit $$status)"

.PHONY: black-box-markers black-box-markers-bad
