# =============================================================================
# brubru_bist_result.toml: crossings of the BIST result register
# =============================================================================

# Release 1.1 and the compact die both hold the BIST result register, so
# both configurations include this file.

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mem_bist.bist_done"]
to     = ["u_core.u_ring_port.u_done_sync.stage1"]
reason = "the BIST done level into a two-stage synchronizer of the ring domain; the hold level takes the listed bist_hold entry"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_mem_bist.bist_fail", "u_core.u_mem_bist.port_fail[*]"]
to     = ["u_core.u_ring_port.result_fail[*]"]
reason = "the fail bits are final no later than bist_done and hold until rst_n, and the ring copies them only while its synchronized done is high"
