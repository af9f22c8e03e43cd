# =============================================================================
# brubru_compact.toml: sign-off of the compact die, revision A0
# =============================================================================

# Release 1.1's function with the memory bypass of release 1.3 and the
# REVISION register, synthesized and laid out with spare cell groups in the
# 2,155 um die: the base layers of release 1.4.
include  = ["signoff/brubru.limits.toml", "signoff/brubru_common.toml", "signoff/brubru_bist_result.toml"]
name     = "brubru-compact-a0"
design   = "flow/compact/design_a0.json"
patience = 3

[files]
synth = "build/compact/synth/brubru.v"
def   = "build/compact/orfs/results/ihp-sg13g2/brubru/base/6_final.def"
gds   = "build/compact/brubru.gds"

# =============================================================================
# Faulty memories: each read port once, and a fault on the last read
# =============================================================================

# As release 1.1: the last four runs fault port B of loop_state1 from the
# last read of the test on, so that its flag rises with bist_done, and frame
# a BIST_RESULT read on the 2nd to 5th ring_clk edge after bist_done rises.
[[extra_bench]]
top       = "brubru_tb"
files     = ["build/compact/src/model/brubru_model.sv", "build/compact/src/tb/brubru_stimulus.sv",
             "build/compact/src/tb/brubru_scoreboard.sv", "build/compact/src/tb/brubru_tb.sv"]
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
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=0",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=1 +stuck_from_cycle=5123 +result_offset=2",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=1 +stuck_from_cycle=5123 +result_offset=3",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=1 +stuck_from_cycle=5123 +result_offset=4",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=1 +stuck_from_cycle=5123 +result_offset=5"
]

# =============================================================================
# Power: the workload run is the power virus
# =============================================================================

# As releases 1.0 and 1.1: the schedule banks are read once per sample and
# the measurement banks written once in three cycles, so each gets the power
# of a write in every cycle on top, from its Liberty at the typical corner:
# 33.45 pJ and 63.44 pJ per write at 133.0 MHz.
[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 4.45
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 8.44

# =============================================================================
# Goal of the compact die
# =============================================================================

# The smallest square outline that the pad ring allows at 70% utilization of
# the core (doc/spec.rst 8.5), with the memory bypass, REVISION and the spare
# groups counted as cells: a die side of 2,155 um.
[[goal]]
figure = "die_area_um2"
max    = 4644025
