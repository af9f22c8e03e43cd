# =============================================================================
# config.mk: layout flow settings of revision B0 of the compact die
# =============================================================================

# The compact die's settings hold unless set again below: corners,
# libraries, pads, grid, scan, spares, clock tree, repair and routing. The
# outline, tie and spare-grid switches come from flow/b0/b0.mk.
include $(dir $(DESIGN_CONFIG))../compact/config.mk

B0_SCRIPTS := $(PROJECT_DIR)/flow/b0

# B0 runs on four threads, beside the released dies in make signoff; its
# results repeat at this count.
export NUM_CORES = 4

# =============================================================================
# Placement
# =============================================================================

# One tie cell for each cluster of loads, then setup repair as before; the
# clusters are checked again after detailed placement, whose moves of the
# loads can stretch them.
export POST_RESIZE_TCL       = $(B0_SCRIPTS)/place.tcl
export POST_DETAIL_PLACE_TCL = $(B0_SCRIPTS)/tie_clusters.tcl

# =============================================================================
# Pads
# =============================================================================

# The release pad ring, the south edge spread so that no supply pad abuts
export FOOTPRINT_TCL = $(B0_SCRIPTS)/pads.tcl

# =============================================================================
# Clock tree
# =============================================================================

# The tree's leaves aim at the slew that the libraries' pace gives (83.6 ps
# at the registers) unless BRUBRU_CLOCK_SLEW sets another aim, in ns. B0's
# make file sets 0.15: the tree was 38% of B0's tracking cell power and 4%
# of its cell area, and the registers' clock-to-output at the slow corner
# grows by about 0.03 ns from an 84 to a 150 ps edge (the kit's tables),
# 0.4% of the period (doc/spec.rst 17.6).
ifneq ($(BRUBRU_CLOCK_SLEW),)
include $(PROJECT_DIR)/tools/clock_tree.mk
endif
