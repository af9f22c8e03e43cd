# =============================================================================
# floorplan_target.tcl: floorplan target of the 2,348 um die (releases 1.0
# and 1.1), read by check_floorplan.tcl
# =============================================================================

# Utilization of the core at the floorplan (cells and macros over the core)
# and its tolerance, in percent and points
set target(utilization) 52.0
set target(tolerance)   1.0

# Free space that every macro keeps toward the logic, and between macros
set target(keepout) 40.0
set target(spacing) 40.0

# Least counts of hard keep-out and soft channel blockages
set target(hard_blockages) 6
set target(soft_blockages) 3

# Unit, cell, orientation, side of the signal pins, core edges it is flush
# with
set target(macros) {
  u_loop_state0 RM_IHPSG13_2P_256x32_c2_bm_bist MX   north {south}
  u_loop_state1 RM_IHPSG13_2P_256x32_c2_bm_bist MX   north {south}
  u_sched_bank0 RM_IHPSG13_1P_256x32_c2_bm_bist R0   south {north west}
  u_sched_bank1 RM_IHPSG13_1P_256x32_c2_bm_bist R90  east  {west}
  u_meas_bank1  RM_IHPSG13_1P_256x64_c2_bm_bist R0   south {north east}
  u_meas_bank0  RM_IHPSG13_1P_256x64_c2_bm_bist R270 west  {east}
}

# Pairs of macros whose pin rows face each other, and the least channel
# between them
set target(facing) {}

# Signal routing layers: the lowest may be either, the highest is fixed
set target(min_layers) {Metal1 Metal2}
set target(max_layer)  Metal5

# Scan chains and the most that their lengths may differ
set target(chains)       4
set target(chain_spread) 1
