# =============================================================================
# routed_hold.mk: hold repair after routing, for revision C0
# =============================================================================

# Included by flow/c0/config.mk. laypnr's repair_routed_timing repairs hold
# on extracted wires in the functional mode and in both scan modes, whose
# constraints routed_hold.tcl reads as modes of their own. The margin is
# the hold slack to aim for on top of the constraints' 0.05 ns uncertainty.
export POST_DETAIL_ROUTE_TCL   = $(PROJECT_DIR)/tools/routed_hold.tcl
export ROUTED_HOLD_MARGIN      = 0.10
export ROUTED_HOLD_MODES       = shift capture
export ROUTED_HOLD_LAYOUT_SDC  = $(RESULTS_DIR)/5_1_grt.sdc
export ROUTED_HOLD_SDC_shift   = $(foreach part,clocks_shift ports_shift async_inputs mode_shift,$(PROJECT_DIR)/constraints/$(part).sdc)
export ROUTED_HOLD_SDC_capture = $(foreach part,clocks_capture ports_capture async_inputs mode_capture,$(PROJECT_DIR)/constraints/$(part).sdc)
