# =============================================================================
# floorplan_loop_state_turned.tcl: bad floorplan, loop-state macro pins south
# =============================================================================

# Turns the first loop-state SRAM from MX to R0 in place, so that its pins
# face the core edge instead of the loop engine.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_loop_state0* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
