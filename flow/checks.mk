# =============================================================================
# checks.mk: the project's own checks on the routed layout
# =============================================================================

.PHONY: clock-report clock-report-cts clock-report-bad-input

CLOCK_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CLOCK_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach cell,$(CLOCK_SRAMS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
CLOCK_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach cell,$(CLOCK_SRAMS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
CLOCK_SPEF      ?= $(RESULTS)/6_final.spef
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF)
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF)

# =============================================================================
# Clock tree: insertion, skew and hold buffers at both corners
# =============================================================================

# $(call clock-report,CORNER,DATABASE,PARASITICS,LOG,EDIT)
clock-report = CLOCK_CORNER=$(1) CLOCK_LIBS="$(CLOCK_LIBS_$(1))" CLOCK_DB=$(2) \
  CLOCK_SPEF=$(3) CLOCK_SDC=$(LAYOUT_SDC) CLOCK_EDIT=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(call run-layout-script,checks/clock_report.tcl,$(4))

# $(call clock-summary,LOG...): the verdict lines of each log
clock-summary = for log in $(1); do \
  echo "$$log:"; grep -E '^(Insertion|Skew|Hold|Setup|FAIL|CLOCK)' $$log | sed 's/^/  /'; done

# The routed layout with the flow's parasitics
clock-report: $(STAMPS)/final
	@status=0; \
	$(call clock-report,slow,$(RESULTS)/6_final.odb,$(CLOCK_SPEF_SLOW),$(FLOW_DIR)/clock_report_slow.log,) || status=1; \
	$(call clock-report,fast,$(RESULTS)/6_final.odb,$(CLOCK_SPEF_FAST),$(FLOW_DIR)/clock_report_fast.log,) || status=1; \
	$(call clock-summary,$(FLOW_DIR)/clock_report_slow.log $(FLOW_DIR)/clock_report_fast.log); \
	exit $$status

# The tree right after its stage, with wires estimated from placement
clock-report-cts: $(STAMPS)/cts
	@status=0; \
	$(call clock-report,slow,$(RESULTS)/4_cts.odb,placement,$(FLOW_DIR)/clock_report_cts_slow.log,) || status=1; \
	$(call clock-report,fast,$(RESULTS)/4_cts.odb,placement,$(FLOW_DIR)/clock_report_cts_fast.log,) || status=1; \
	$(call clock-summary,$(FLOW_DIR)/clock_report_cts_slow.log $(FLOW_DIR)/clock_report_cts_fast.log); \
	exit $$status

# The report must fail on a tree with one register clocked late.
clock-report-bad-input: $(STAMPS)/final
	@if $(call clock-report,slow,$(RESULTS)/6_final.odb,$(CLOCK_SPEF),$(FLOW_DIR)/clock_report_bad.log,tests/cases/clock_pin_delayed.tcl) > /dev/null; then \
	  echo "clock_report passed a bad tree"; false; \
	elif grep -q '^FAIL skew' $(FLOW_DIR)/clock_report_bad.log && grep -q '^CLOCK FAIL' $(FLOW_DIR)/clock_report_bad.log; then \
	  grep -E '^FAIL' $(FLOW_DIR)/clock_report_bad.log; echo "clock_report failed on the bad input, as it must"; \
	else echo "clock_report did not run to its verdict:"; tail -5 $(FLOW_DIR)/clock_report_bad.log; false; fi

# The stamp of the tree stage follows the gate placement hook too.
CTS_INPUTS += flow/clock_gates.tcl
