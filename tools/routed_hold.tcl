# =============================================================================
# routed_hold.tcl: hold repair of the routed layout in one mode
# =============================================================================

# A hook after detailed routing. A second repair after one in another mode
# stopped with an internal error in every order tried
# (logs/routed_hold_crash.log), so one mode is repaired, ROUTED_HOLD_MODE.
foreach name {ROUTED_HOLD_MARGIN ROUTED_HOLD_MODE RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "routed hold: $name is not set"
  }
}

# Another mode's constraints replace the layout's, which no later step of
# this run times.
set mode $::env(ROUTED_HOLD_MODE)
if {$mode ne "func"} {
  foreach sdc $::env(ROUTED_HOLD_SDC_$mode) {
    read_sdc -mode $mode $sdc
  }
  set_mode $mode
}
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
puts [format "routed hold: mode %s, worst hold slack %.3f ns, worst setup slack %.3f ns" $mode \
  [sta::worst_slack -min] [sta::worst_slack -max]]
