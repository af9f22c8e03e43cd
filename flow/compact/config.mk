# =============================================================================
# config.mk: layout flow settings of the compact die (release 1.2)
# =============================================================================

# Release 1.0's settings hold unless set again below: corners, libraries,
# pads, grid, scan, clock tree, repair and routing.
include $(dir $(DESIGN_CONFIG))../config.mk

PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS    := $(PROJECT_DIR)/flow
COMPACT_SCRIPTS := $(PROJECT_DIR)/flow/compact

# The layout constraints that the flow writes beside its work folder
export SDC_FILE   = $(abspath $(WORK_HOME)/../brubru_layout.sdc)
export LAYOUT_SDC = $(SDC_FILE)

# =============================================================================
# Outline and macros
# =============================================================================

# The smallest square outline at 70% utilization (doc/spec.rst 8.5), and the
# loop-state pair as a facing stack in the south-east corner. The outline
# script is sourced by the one that holds the revision register's ties.
export PRE_FLOORPLAN_TCL   = $(COMPACT_SCRIPTS)/revision_ties.tcl
export MACRO_PLACEMENT_TCL = $(COMPACT_SCRIPTS)/macros.tcl

# Spare cell groups and the revision ties, fixed on the grid's rows
export POST_PDN_TCL = $(COMPACT_SCRIPTS)/spares.tcl

# =============================================================================
# Placement
# =============================================================================

# The cells fill about 65% of the core outside the macros and keep-outs; the
# placer spreads them to this density.
export PLACE_DENSITY = 0.72

# Spare flops take their clock before the chains are stitched.
export POST_GLOBAL_PLACE_TCL = $(COMPACT_SCRIPTS)/spare_clocks.tcl

# =============================================================================
# Clock tree
# =============================================================================

export POST_CTS_TCL = $(COMPACT_SCRIPTS)/cts.tcl
