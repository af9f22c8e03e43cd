# =============================================================================
# a1.mk: revision A1, a metal-only change on revision A0
# =============================================================================

A1_CONFIG   := signoff/brubru_compact_a1.toml
A1_RTL       = $(shell jq -r '.files[]' $(A1_DESIGN))
A1_OUT      := $(SIGNOFF_OUT)/compact_a1
A1_SIGNOFF  := signoff run $(A1_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
A1_CHANGE   := flow/compact/a1_change.tcl
A1_INPUTS   := flow/compact/metal_eco.tcl flow/compact/leaf_guard.tcl $(A1_CHANGE)
A1_DIR       = $(FLOW_DIR)/a1
A1_RESULTS   = $(FLOW_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/a1
A1_REPORTS   = $(FLOW_DIR)/orfs/reports/ihp-sg13g2/$(DESIGN_TOP)/a1
A1_GDS       = $(FLOW_DIR)/$(DESIGN_TOP)_a1.gds
A1_ORFS      = $(ORFS) FLOW_VARIANT=a1
A1_CI_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/a1_ci

.PHONY: a1 a1-layout a1-stages a1-ci a1-ci-eco a1-ci-equiv a1-scripts a1-ir-maps a1-views

# =============================================================================
# Layout: the change on A0's routed database, then the final report
# =============================================================================

# The start is A0's final database. Only the change's nets are routed
# again; cells, fillers and the base layers stay as A0 left them. The clock
# leaf guard is A0's (doc/spec.rst 16.3).
A1_LEAF_SLEW := 0.150

a1-layout: $(STAMPS)/a1_layout
$(STAMPS)/a1_layout: $(STAMPS)/final FORCE
	@inputs="$(STAMPS)/final $(A1_INPUTS)"; \
	if $(call stale,$@,$$inputs,$(A1_RESULTS)/6_final.def); then \
	  rm -f $@ && rm -rf $(A1_RESULTS) $(A1_DIR) && mkdir -p $(A1_RESULTS) $(A1_DIR) && \
	  cp $(RESULTS)/6_final.odb $(A1_RESULTS)/6_0_start.odb && \
	  cp $(RESULTS)/6_final.sdc $(A1_RESULTS)/6_0_start.sdc && \
	  { $(A1_ORFS) RUN_SCRIPT=$(CURDIR)/flow/compact/metal_eco.tcl ECO_CHANGE=$(CURDIR)/$(A1_CHANGE) \
	      ECO_LEAF_SLEW=$(A1_LEAF_SLEW) RUN_LOG_NAME_STEM=6_eco run > $(A1_DIR)/eco.log 2>&1 || { grep '^ECO' $(A1_DIR)/eco.log; tail -30 $(A1_DIR)/eco.log; false; }; } && \
	  grep -E '^ECO' $(A1_DIR)/eco.log && \
	  cp $(A1_RESULTS)/6_0_start.sdc $(A1_RESULTS)/6_1_fill.sdc && \
	  { $(A1_ORFS) do-6_report > $(A1_DIR)/report.log 2>&1 || { tail -30 $(A1_DIR)/report.log; false; }; } && \
	  $(call restamp,$@,$$inputs); \
	else echo "a1-layout: inputs unchanged"; fi

# Stream, seal ring and fill as for A0. The fill of Activ and GatPoly
# follows the base layers alone, so it comes out as A0's; the metal fill
# follows the new routes.
$(STAMPS)/a1_gds: $(STAMPS)/a1_layout FORCE
	@if $(call stream_stale,$@,$< $(A1_RESULTS)/6_final.def $(GDS_INPUTS),$(A1_GDS)); then \
	  rm -f $@ && mkdir -p $(A1_DIR)/gds && \
	  { $(A1_ORFS) do-gds > $(A1_DIR)/gds/stream.log 2>&1 || { tail -20 $(A1_DIR)/gds/stream.log; false; }; } && \
	  set -- $$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit, $$3 / unit, $$4 / unit; exit }' \
	    $(A1_RESULTS)/6_final.def) && \
	  { PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(PINNED) klayout -n sg13g2 -zz \
	      -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 -rd offset_x=$$3 -rd offset_y=$$4 \
	      -rd input=$(CURDIR)/$(A1_RESULTS)/6_final.gds -rd output=$(CURDIR)/$(A1_DIR)/gds/$(DESIGN_TOP)_sealed.gds \
	      > $(A1_DIR)/gds/sealring.log 2>&1 || { tail -20 $(A1_DIR)/gds/sealring.log; false; }; } && \
	  { FILL_THREADS=$(FLOW_THREADS) $(PINNED) $(PYTHON_EXE) flow/fill.py $(A1_DIR)/gds/$(DESIGN_TOP)_sealed.gds \
	      $(A1_DIR)/gds/$(DESIGN_TOP)_filled.gds > $(A1_DIR)/gds/fill.log 2>&1 || { tail -20 $(A1_DIR)/gds/fill.log; false; }; } && \
	  mv $(A1_DIR)/gds/$(DESIGN_TOP)_filled.gds $(A1_GDS) && \
	  $(call stream_restamp,$@,$< $(A1_RESULTS)/6_final.def $(GDS_INPUTS)) && echo "a1: $(A1_GDS)"; \
	else echo "a1-gds: inputs unchanged"; fi

a1-stages: $(STAMPS)/a1_gds

a1: compact a1-synth
	@$(call compact-make,a1-stages)

# =============================================================================
# Checks on every landing: the change on the placed compact die's spares
# =============================================================================

# The change is mapped onto the spares of CI's placed A0 database and the
# result is proved equal to A1's RTL.
a1-ci-eco: $(STAMPS)/global_place
	@rm -rf $(A1_CI_RESULTS) $(A1_DIR)_ci && mkdir -p $(A1_CI_RESULTS) $(A1_DIR)_ci
	@cp $(RESULTS)/3_3_place_gp.odb $(A1_CI_RESULTS)/6_0_start.odb
	@cp $(LAYOUT_SDC) $(A1_CI_RESULTS)/6_0_start.sdc
	@$(ORFS) FLOW_VARIANT=a1_ci RUN_SCRIPT=$(CURDIR)/flow/compact/metal_eco.tcl ECO_CHANGE=$(CURDIR)/$(A1_CHANGE) ECO_STAGE=place \
	  ECO_LEAF_SLEW=$(A1_LEAF_SLEW) RUN_LOG_NAME_STEM=6_eco run > $(A1_DIR)_ci/eco.log 2>&1 || { grep '^ECO' $(A1_DIR)_ci/eco.log; tail -30 $(A1_DIR)_ci/eco.log; false; }
	@grep -E '^ECO' $(A1_DIR)_ci/eco.log

a1-ci-equiv:
	@$(call EQUIVALENCE,$(CURDIR)/$(A1_CI_RESULTS)/6_1_eco.odb)

a1-ci: compact-source a1-source
	@$(call compact-make,a1-ci-eco)
	@$(call compact-make,a1-ci-equiv RTL_FILES="$(A1_RTL)" EQUIV_DIR=$(realpath build)/compact/a1_equiv)

# =============================================================================
# The project's own scripts on A1's routed layout
# =============================================================================

A1_SCRIPT_VARS = RESULTS=$(COMPACT_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/a1 \
  GDS_FILE=$(COMPACT_DIR)/$(DESIGN_TOP)_a1.gds CHECKS_DIR=$(COMPACT_DIR)/checks_a1 \
  CLOCK_SPEF_SLOW=$(A1_OUT)/parasitics/slow_1p08V_125C.spef \
  CLOCK_SPEF_FAST=$(A1_OUT)/parasitics/fast_1p32V_m40C.spef

# The GDS checks read A1's own GDS directly, since the stream target of the
# flow is A0's.
a1-scripts: a1
	@$(call compact-make,-k clock-report scan-sim xreset-sim bist-sim power-ratio signal-layers \
	  $(A1_SCRIPT_VARS) DESIGN_FILE=$(A1_DESIGN)) && \
	  cp $(COMPACT_DIR)/clock_report_slow.log $(COMPACT_DIR)/clock_report_fast.log $(COMPACT_DIR)/checks_a1/ && \
	  $(PYTHON_EXE) checks/tm2_spacing.py $(COMPACT_DIR)/$(DESIGN_TOP)_a1.gds $(DESIGN_TOP) && \
	  $(PYTHON_EXE) checks/fill_rules.py $(COMPACT_DIR)/$(DESIGN_TOP)_a1.gds $(DESIGN_TOP) && \
	  $(MAKE) --no-print-directory a1-ir-maps

a1-ir-maps:
	mkdir -p $(COMPACT_DIR)/checks_a1/ir
	python3 checks/ir_map.py $(A1_OUT)/ir/VDD.voltage.csv 1.2 0 $(COMPACT_DIE) $(COMPACT_DIR)/checks_a1/ir/ir_vdd.png
	python3 checks/ir_map.py $(A1_OUT)/ir/VSS.voltage.csv 1.2 1 $(COMPACT_DIE) $(COMPACT_DIR)/checks_a1/ir/ir_vss.png

# =============================================================================
# Hand-off views of A1
# =============================================================================

a1-views: a1
	@$(MAKE) --no-print-directory views VIEW_DIR=build/views-a1 \
	  VIEW_RESULTS=$(COMPACT_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/a1 VIEW_GDS=$(COMPACT_DIR)/$(DESIGN_TOP)_a1.gds \
	  VIEW_CONFIG=$(A1_CONFIG) VIEW_LAYOUT=a1

# =============================================================================
# Clock leaf guard alone on a routed database
# =============================================================================

# $(call leaf-guard,GUARD,DATABASE,SDC,LOG): the metal change's leaf guard
# on every clock leaf of a layout, with the change's own wire estimate
leaf-guard = ECO_LEAF_SLEW=$(1) LEAF_DB=$(2) LEAF_SDC=$(3) LEAF_LIBS="$(CLOCK_LIBS_slow)" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(call run-layout-script,flow/compact/leaf_guard_check.tcl,$(4))
