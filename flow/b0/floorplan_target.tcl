# =============================================================================
# floorplan_target.tcl: floorplan target of revision B0, for check_floorplan
# =============================================================================

# The compact die's target: keep-outs, spacing, blockages, the macro
# arrangement, layers and chains.
source [file join [file dirname [info script]] .. compact floorplan_target.tcl]

# Utilization of the core at the floorplan, as the check counts it: every
# cell of the floorplan stage (a tie cell for every tied pin, before the
# clusters) and the spare groups, with the macros, over the core.
set target(utilization) 74.0
set target(tolerance)   1.0

# The loop engine's channel between the facing loop-state pair
set target(facing) {
  u_loop_state0 u_loop_state1 130.0
}
