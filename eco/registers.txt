# =============================================================================
# registers.txt: registers that the BIST diagnosis adds or changes
# =============================================================================

# per-port fail flags beside the compare flops
new      u_core.u_mem_bist.port_fail[*

# ring-domain copy of the result and its synchronizers
new      u_core.u_ring_port.u_hold_sync.stage*
new      u_core.u_ring_port.u_done_sync.stage*
new      u_core.u_ring_port.result_fail[*
new      u_core.u_ring_port.result_done*

# the ring answers BIST_RESULT itself during the test
changed  u_core.u_ring_port.segment[*
changed  u_core.u_ring_port.hold[*

# BIST_RESULT is a known address of the register file
changed  u_core.u_reg_file.response_status[*
