# =============================================================================
# Makefile: Brubru-PTR build, checks and hand-off views
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF_CONFIG := signoff/brubru.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_JOBS   ?=
SIGNOFF        := signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: help ci bench mutants early signoff signoff-scripts views

help:
	@echo "make ci        checks run on every landing (bench, mutants, flow to global placement, equivalence, early sign-off)"
	@echo "make signoff   every level from a clean checkout to GDS, the sign-off command and the project's own scripts"
	@echo "make views     hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"

# =============================================================================
# Checks on every landing
# =============================================================================

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

# The early check reads the placed design as DEF, with the scan ports stitched.
early: ci-place
	@DEF_DB=$(RESULTS)/3_3_place_gp.odb DEF_OUT=$(FLOW_DIR)/brubru_placed.def \
	  $(call run-layout-script,flow/write_def.tcl,$(FLOW_DIR)/write_placed_def.log)
	$(SIGNOFF) --early $(FLOW_DIR)/brubru_placed.def --out $(SIGNOFF_OUT)/early

ci: tools-present mutants ci-place check-floorplan-bad-input equiv early

# =============================================================================
# Full sign-off from a clean checkout
# =============================================================================

# The clock report reads the sign-off's own extraction, maximum RC at the
# slow corner and minimum RC at the fast one.
signoff: final gds
	-$(SIGNOFF) --out $(SIGNOFF_OUT)/brubru
	$(MAKE) -k clock-report power-ratio scan-sim xreset-sim tm2-spacing signal-layers \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/brubru/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/brubru/parasitics/fast_1p32V_m40C.spef

signal-layers: final
	python3 checks/signal_layers.py $(RESULTS)/6_final.def
	! python3 checks/signal_layers.py tests/cases/signal_on_topmetal1.def > /dev/null

# =============================================================================
# Hand-off views
# =============================================================================

VIEW_DIR     := build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Each timing view is written in a session of its own, so that the fast view
# never takes the slow corner's delays.
views: final gds
	mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef \
	    VIEW_SDC="constraints/clocks_func.sdc constraints/async_inputs.sdc constraints/crossings.sdc constraints/mode_func.sdc" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(call run-layout-script,flow/views.tcl,$(VIEW_DIR)/views_$$corner.log) || exit 1; \
	done
	cp build/flow/brubru.gds $(VIEW_DIR)/brubru.gds
	cp $(RESULTS)/6_final.spef $(VIEW_DIR)/brubru.spef
	ls -l $(VIEW_DIR)

# =============================================================================
# TopMetal2 spacing on the merged GDS, and on inputs that must fail
# =============================================================================

tm2-spacing: gds
	$(PYTHON_EXE) checks/tm2_spacing.py build/flow/brubru.gds brubru

tm2-spacing-bad-input:
	mkdir -p build/checks/tm2
	$(PYTHON_EXE) tests/cases/tm2_close_lines.py build/checks/tm2/close.gds build/checks/tm2/no_tm2.gds
	! $(PYTHON_EXE) checks/tm2_spacing.py build/checks/tm2/close.gds > build/checks/tm2/close.log
	grep -q 'TM2 spacing: FAIL, 2 violations' build/checks/tm2/close.log
	! $(PYTHON_EXE) checks/tm2_spacing.py build/checks/tm2/no_tm2.gds > build/checks/tm2/no_tm2.log
	grep -q 'TM2 spacing: FAIL, no TopMetal2 layer' build/checks/tm2/no_tm2.log
