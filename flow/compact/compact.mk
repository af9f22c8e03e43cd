# =============================================================================
# compact.mk: the compact die (release 1.2), release 1.1's function from
# synthesis to GDS in its own outline
# =============================================================================

# The stages of flow/flow.mk run again in a make of their own, with the
# patched sources, the compact die's settings and its own build folder, so
# that releases 1.0 and 1.1 build exactly as before.
include flow/compact/sources.mk
include flow/compact/spares.mk
include flow/compact/a1.mk

COMPACT_DIR     ?= build/compact
COMPACT_CONFIG  := signoff/brubru_compact.toml
COMPACT_RTL      = $(shell jq -r '.files[]' $(COMPACT_DESIGN))
COMPACT_RESULTS := $(COMPACT_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base
COMPACT_SIGNOFF := signoff run $(COMPACT_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
COMPACT_OUT     := $(SIGNOFF_OUT)/compact
COMPACT_DIE     := 2155
COMPACT_FLOORPLAN_INPUTS := flow/config.mk flow/compact/config.mk flow/compact/floorplan.tcl \
  flow/compact/arrangement.tcl flow/compact/macros.tcl flow/tracks.tcl flow/layers.tcl flow/pads.tcl \
  flow/scan_cells.tcl flow/scan_replace.tcl flow/rows.tcl flow/pdn.tcl \
  flow/compact/revision_ties.tcl flow/compact/spares.tcl flow/compact/spare_groups.tcl flow/scan_trace.tcl

# $(call compact-make,TARGETS): flow/flow.mk's targets and the checks on the
# compact die, whose GDS takes the dense fill profile of flow/fill.py
compact-make = $(MAKE) --no-print-directory -f Makefile \
  FLOW_DIR=$(COMPACT_DIR) FLOW_CONFIG=flow/compact/config.mk \
  FLOOR_TARGET=flow/compact/floorplan_target.tcl WRONG_TARGET=flow/floorplan_target.tcl CHECK_CONFIG="flow/config.mk flow/compact/config.mk" \
  FLOORPLAN_INPUTS="$(COMPACT_FLOORPLAN_INPUTS)" RTL_FILES="$(COMPACT_RTL)" \
  GDS_WORK=$(COMPACT_DIR)/gds PICTURE=runs/$(DESIGN_TOP)_compact_layout.png \
  EQUIV_DIR=$(realpath $(dir $(COMPACT_DIR)))/$(notdir $(COMPACT_DIR))/equiv CHECKS_DIR=$(COMPACT_DIR)/checks \
  SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_OUT=$(COMPACT_DIR)/signoff DESIGN_FILE=$(COMPACT_DESIGN) BRUBRU_FILL=dense $(1)

.PHONY: compact compact-trial compact-trial-stages compact-ci compact-checks compact-ir-maps compact-picture \
  compact-views compact-scripts

# =============================================================================
# Layout
# =============================================================================

compact: compact-source
	@$(call compact-make,final gds)

# A trial of an arrangement: the flow to global routing in a folder of its
# own, on four cores, with the arrangement's settings from BRUBRU_ARRANGEMENT
# (flow/compact/arrangement.tcl).
TRIAL ?= trial
compact-trial:
	@test -f $(COMPACT_SOURCE)/rtl/sram_bypass.sv || { echo "compact-trial: make compact-source first"; false; }
	@$(MAKE) --no-print-directory -f Makefile COMPACT_DIR=build/trials/$(TRIAL) \
	  FLOW_CPUS=$(TRIAL_CPUS) NUM_CORES=4 compact-trial-stages

compact-trial-stages:
	@$(call compact-make,global-route)

# =============================================================================
# Checks on every landing: through global placement with the floorplan
# check against the compact die's target, the equivalence of its netlist
# with the patched RTL, and the early sign-off on the placed DEF
# =============================================================================

compact-ci: compact-source
	@$(call compact-make,ci-place check-floorplan-bad-input check-floorplan-wrong-target equiv early)

# =============================================================================
# The project's own scripts on the routed compact die
# =============================================================================

# The clock report reads the sign-off's own extraction, maximum RC at the
# slow corner and minimum RC at the fast one.
compact-scripts: compact
	@$(call compact-make,-k check-place clock-report scan-sim xreset-sim bist-sim power-ratio tm2-spacing fill-rules \
	  signal-layers \
	  CLOCK_SPEF_SLOW=$(COMPACT_OUT)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(COMPACT_OUT)/parasitics/fast_1p32V_m40C.spef) && \
	  cp $(COMPACT_DIR)/clock_report_slow.log $(COMPACT_DIR)/clock_report_fast.log $(COMPACT_DIR)/checks/ && \
	  $(MAKE) --no-print-directory compact-ir-maps

# Virus IR drop maps of both rails from the sign-off's pin voltages
compact-ir-maps:
	mkdir -p $(COMPACT_DIR)/checks/ir
	python3 checks/ir_map.py $(COMPACT_OUT)/ir/VDD.voltage.csv 1.2 0 $(COMPACT_DIE) $(COMPACT_DIR)/checks/ir/ir_vdd.png
	python3 checks/ir_map.py $(COMPACT_OUT)/ir/VSS.voltage.csv 1.2 1 $(COMPACT_DIE) $(COMPACT_DIR)/checks/ir/ir_vss.png

compact-picture: compact
	@$(call compact-make,layout-picture)

# Hand-off views of the compact die
compact-views: compact spare-list
	@$(MAKE) --no-print-directory views VIEW_DIR=build/views-compact VIEW_RESULTS=$(COMPACT_RESULTS) \
	  VIEW_GDS=$(COMPACT_DIR)/$(DESIGN_TOP).gds VIEW_CONFIG=$(COMPACT_CONFIG) VIEW_LAYOUT=compact \
	  VIEW_EXTRA=$(COMPACT_DIR)/spares.csv
