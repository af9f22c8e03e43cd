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

# The spare clocks are tied as in B0. Only where BRUBRU_ROOT_GATES is centre
# (a trial, doc/spec.rst 18.6) does the hook then gather the core clock's
# root gates at the centre of its sinks.
export POST_GLOBAL_PLACE_TCL = $(C0_SCRIPTS)/root_gates.tcl

# =============================================================================
# Routing
# =============================================================================

# Hold is repaired again on the routed layout, in the functional mode
# (doc/spec.rst 18.5)
include $(PROJECT_DIR)/tools/routed_hold.mk
