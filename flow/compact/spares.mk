# =============================================================================
# spares.mk: spare cell groups, their distance check and list
# =============================================================================

# The compact die's place and tree stages run the spare hooks too, so their
# stamps follow them.
ifeq ($(FLOW_CONFIG),flow/compact/config.mk)
PLACE_INPUTS += flow/compact/spare_clocks.tcl
CTS_INPUTS   += flow/compact/cts.tcl
endif
