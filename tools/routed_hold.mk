# =============================================================================
# routed_hold.mk: hold repair after routing, for revision C0
# =============================================================================

# Included by flow/c0/config.mk. laypnr's repair_routed_timing repairs hold
# on extracted wires after detailed routing (routed_hold.tcl), in the scan
# shift mode, whose constraints time every register on the one test clock
# and so take in the functional mode's short paths and the crossings that
# the layout's constraints leave without hold. The margin is the hold slack
# to aim for on top of the constraints' 0.05 ns uncertainty.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_hold.tcl
export ROUTED_HOLD_MARGIN    = 0.10
export ROUTED_HOLD_MODE      = shift
export ROUTED_HOLD_SDC_shift = $(foreach part,clocks_shift ports_shift async_inputs mode_shift,$(PROJECT_DIR)/constraints/$(part).sdc)
