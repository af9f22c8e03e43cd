# =============================================================================
# routed_hold.tcl: hold repair of the routed layout in every test mode
# =============================================================================

# A hook after detailed routing. The layout's own constraints time the
# functional mode; the scan modes' constraints are read as modes of their
# own, so that laypnr's repair on extracted wires sees their hold paths too.
foreach name {ROUTED_HOLD_MARGIN ROUTED_HOLD_MODES ROUTED_HOLD_LAYOUT_SDC RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "routed hold: $name is not set"
  }
}

# The first named mode takes the place of the default one and drops its
# constraints, so the layout's constraints are read again as mode func.
read_sdc -mode func $::env(ROUTED_HOLD_LAYOUT_SDC)
set_mode func
set_propagated_clock [all_clocks]
foreach mode $::env(ROUTED_HOLD_MODES) {
  set parts ROUTED_HOLD_SDC_$mode
  if {![info exists ::env($parts)]} {
    error "routed hold: $parts is not set"
  }
  foreach sdc $::env($parts) {
    read_sdc -mode $mode $sdc
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
puts "routed hold: modes [join [lmap mode [get_modes] {get_name $mode}] {, }]"

repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

foreach mode [get_modes] {
  set_mode [get_name $mode]
  puts [format "routed hold: mode %s, worst hold slack %.3f ns, worst setup slack %.3f ns" [get_name $mode] \
    [sta::worst_slack -min] [sta::worst_slack -max]]
}
set_mode func
