# =============================================================================
# config.mk: layout flow settings of revision C0 of the compact die
# =============================================================================

# Revision B0's settings hold unless set again below: outline, pads, ties,
# spares, clock tree aim and repair. The switches of flow/b0/b0.mk are set
# again by flow/c0/c0.mk.
include $(dir $(DESIGN_CONFIG))../b0/config.mk

C0_SCRIPTS := $(PROJECT_DIR)/flow/c0

# =============================================================================
# Placement
# =============================================================================

# The core clock's root gates are gathered at the centre of its sinks after
# the spare clocks are tied, so that the tree ahead of them spans less
# (doc/spec.rst 18.3).
export POST_GLOBAL_PLACE_TCL = $(C0_SCRIPTS)/root_gates.tcl

# =============================================================================
# Repair
# =============================================================================

# B0 ended at +0.056 ns of hold at the fast corner after routing, against
# release 1.4's +0.070 ns. The tree repair aims 30 ps higher.
export HOLD_SLACK_MARGIN = 0.13
