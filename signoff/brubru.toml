# =============================================================================
# brubru.toml: sign-off configuration of the chip, release 1.0
# =============================================================================

include  = ["signoff/brubru.limits.toml", "signoff/brubru_common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/brubru.v"
def   = "build/flow/orfs/results/ihp-sg13g2/brubru/base/6_final.def"
gds   = "build/flow/brubru.gds"

# =============================================================================
# Faulty memories: one stuck read bit a run, each macro once
# =============================================================================

# The stuck bits are forced inside the kit macros, which the design bench may
# not reach, so these runs are a bench of their own built with BRUBRU_FAULTS.
# They count for mutants and coverage, but not at a release.
[[extra_bench]]
top       = "brubru_tb"
files     = ["model/brubru_model.sv", "tb/brubru_stimulus.sv", "tb/brubru_scoreboard.sv", "tb/brubru_tb.sv"]
defines   = ["BRUBRU_FAULTS"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=bist_stuck +stuck_macro=sched_bank0 +stuck_bit=16 +stuck_value=0",
  "+test=bist_stuck +stuck_macro=sched_bank1 +stuck_bit=16 +stuck_value=1",
  "+test=bist_stuck +stuck_macro=loop_state0 +stuck_port=a +stuck_bit=16 +stuck_value=0",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=1",
  "+test=bist_stuck +stuck_macro=meas_bank0 +stuck_bit=32 +stuck_value=0",
  "+test=bist_stuck +stuck_macro=meas_bank1 +stuck_bit=32 +stuck_value=1"
]

# =============================================================================
# Power: the workload run is the power virus
# =============================================================================

# The window is the virus itself, after the configuration over the ring.
# The schedule banks are read once per sample and the measurement banks
# written once in three cycles, so each gets the power of a write in every
# cycle on top, from its Liberty at the typical corner: 33.45 pJ and
# 63.44 pJ per write at 133.0 MHz.
[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 4.45
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 8.44
