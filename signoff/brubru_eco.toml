# =============================================================================
# brubru_eco.toml: sign-off configuration of release 1.1, the BIST ECO
# =============================================================================

include  = ["signoff/brubru.limits.toml", "signoff/brubru_common.toml"]
name     = "brubru-eco"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/brubru.v"
def   = "build/flow/orfs/results/ihp-sg13g2/brubru/eco/6_final.def"
gds   = "build/eco/brubru.gds"

# =============================================================================
# Frozen: release 1.0's final layout is the start
# =============================================================================

# Fillers are taken out so that the patch's cells find free sites, and are
# placed again after routing.
[frozen]
start  = "build/flow/orfs/results/ihp-sg13g2/brubru/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "the fillers of release 1.0 leave the patch no free site, so they are removed and placed again around the new cells"

# =============================================================================
# Faulty memories: each read port once
# =============================================================================

[[extra_bench]]
top       = "brubru_tb"
files     = ["build/eco/src/model/brubru_model.sv", "build/eco/src/tb/brubru_stimulus.sv",
             "build/eco/src/tb/brubru_scoreboard.sv", "build/eco/src/tb/brubru_tb.sv"]
defines   = ["BRUBRU_FAULTS"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=bist_stuck +stuck_macro=sched_bank0 +stuck_bit=16 +stuck_value=0",
  "+test=bist_stuck +stuck_macro=sched_bank1 +stuck_bit=16 +stuck_value=1",
  "+test=bist_stuck +stuck_macro=loop_state0 +stuck_port=a +stuck_bit=16 +stuck_value=0",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=a +stuck_bit=16 +stuck_value=1",
  "+test=bist_stuck +stuck_macro=meas_bank0 +stuck_bit=32 +stuck_value=0",
  "+test=bist_stuck +stuck_macro=meas_bank1 +stuck_bit=32 +stuck_value=1",
  "+test=bist_stuck +stuck_macro=loop_state0 +stuck_port=b +stuck_bit=16 +stuck_value=1",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=0"
]

# =============================================================================
# Power: the workload run is the power virus
# =============================================================================

# As release 1.0: the schedule banks are read once per sample and the
# measurement banks written once in three cycles, so each gets the power of
# a write in every cycle on top, from its Liberty at the typical corner:
# 33.45 pJ and 63.44 pJ per write at 133.0 MHz.
[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 4.45
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 8.44

# =============================================================================
# Crossings of the BIST result into the ring domain
# =============================================================================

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
