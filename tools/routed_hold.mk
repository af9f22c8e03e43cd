# =============================================================================
# routed_hold.mk: hold repair after routing, for revision C0
# =============================================================================

# Included by flow/c0/config.mk. laypnr's repair_routed_timing repairs hold
# on extracted wires in the functional mode after detailed routing
# (routed_hold.tcl). The margin is the hold slack to aim for on top of the
# constraints' 0.05 ns uncertainty.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_hold.tcl
export ROUTED_HOLD_MARGIN    = 0.10
