# =============================================================================
# Makefile: Brubru-PTR build, checks and hand-off views
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF_CONFIG := signoff/brubru.toml
SIGNOFF_OUT    := build/signoff

.PHONY: help ci bench mutants early signoff signoff-scripts views

help:
	@echo "make ci        checks run on every landing (bench, mutants, flow to global placement, equivalence, early sign-off)"
	@echo "make signoff   every level from a clean checkout to GDS, the sign-off command and the project's own scripts"
	@echo "make views     hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"

# =============================================================================
# Checks on every landing
# =============================================================================

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

# The early check reads the placed design as DEF, with the scan ports stitched.
early: ci-place
	@DEF_DB=$(RESULTS)/3_3_place_gp.odb DEF_OUT=$(FLOW_DIR)/brubru_placed.def \
	  $(call run-layout-script,flow/write_def.tcl,$(FLOW_DIR)/write_placed_def.log)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/brubru_placed.def --out $(SIGNOFF_OUT)/early

ci: mutants ci-place check-floorplan-bad-input equiv early
