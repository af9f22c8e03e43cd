# =============================================================================
# brubru_eco.toml: sign-off configuration of release 1.1, the BIST ECO
# =============================================================================

include  = ["signoff/brubru.limits.toml", "signoff/brubru_common.toml", "signoff/brubru_bist_result.toml",
            "signoff/brubru_eco_frozen.toml"]
name     = "brubru-eco"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/brubru.v"
def   = "build/flow/orfs/results/ihp-sg13g2/brubru/eco/6_final.def"
gds   = "build/eco/brubru.gds"

# =============================================================================
# Faulty memories: each read port once, and a fault on the last read
# =============================================================================

# The last four runs fault port B of loop_state1 from the last read of the
# test on, so that its flag rises with bist_done, and frame a BIST_RESULT
# read on the 2nd to 5th ring_clk edge after bist_done rises.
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
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=0",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=1 +stuck_from_cycle=5123 +result_offset=2",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=1 +stuck_from_cycle=5123 +result_offset=3",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=1 +stuck_from_cycle=5123 +result_offset=4",
  "+test=bist_stuck +stuck_macro=loop_state1 +stuck_port=b +stuck_bit=16 +stuck_value=1 +stuck_from_cycle=5123 +result_offset=5"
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
# Goals of the ECO
# =============================================================================

# No cell of release 1.0 moves or changes size. The cells added are those
# that the patch's synthesis gives (302 cone cells, 22 flops and 2 clock
# leaves) and the repair buffers that the patched nets need (12 for fanout
# and slew, 53 for hold), 391 in all; runs/r12_eco.rst derives them.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 391

[[goal]]
figure = "cells_resized"
max    = 0
