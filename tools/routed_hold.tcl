# =============================================================================
# routed_hold.tcl: hold repair of the routed layout, functional mode
# =============================================================================

# A hook after detailed routing. A second repair, in the scan shift mode
# read by read_sdc -mode before or after this one, stopped with an internal
# error in either order (logs/routed_hold_crash.log), so only the
# functional mode is repaired here.
foreach name {ROUTED_HOLD_MARGIN RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "routed hold: $name is not set"
  }
}

set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
puts [format "routed hold: functional mode, worst hold slack %.3f ns, worst setup slack %.3f ns" \
  [sta::worst_slack -min] [sta::worst_slack -max]]
