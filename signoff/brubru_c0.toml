# =============================================================================
# brubru_c0.toml: sign-off of the compact die, revision C0
# =============================================================================

# Revision B0's function, REVISION reading 0xC0, synthesized and laid out
# again in B0's die with its power recovered at its causes (doc/spec.rst 18).
include  = ["signoff/brubru.limits.toml", "signoff/brubru_common.toml", "signoff/brubru_bist_result.toml"]
name     = "brubru-compact-c0"
design   = "flow/c0/design_c0.json"
patience = 3

[files]
synth = "build/c0/synth/brubru.v"
def   = "build/c0/orfs/results/ihp-sg13g2/brubru/base/6_final.def"
gds   = "build/c0/brubru.gds"

# =============================================================================
# Faulty memories: each read port once, and a fault on the last read
# =============================================================================

# As release 1.1: the last four runs fault port B of loop_state1 from the
# last read of the test on, so that its flag rises with bist_done, and frame
# a BIST_RESULT read on the 2nd to 5th ring_clk edge after bist_done rises.
[[extra_bench]]
top       = "brubru_tb"
files     = ["build/c0/src/model/brubru_model.sv", "build/c0/src/tb/brubru_stimulus.sv",
             "build/c0/src/tb/brubru_scoreboard.sv", "build/c0/src/tb/brubru_tb.sv"]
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
# The memory-test-done interrupt
# =============================================================================

# A1's bench (tests/memory_test_irq_tb.sv), run with C0's revision: bit 5 and
# irq through three memory tests, started by register and by pin, with ring
# resets in the hold and the enable left at 0, and REVISION reading 0xC0.
[[extra_bench]]
top       = "memory_test_irq_tb"
files     = ["tests/memory_test_irq_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+revision=c0"]

# =============================================================================
# Ring accesses overtaken by a reset
# =============================================================================

# tests/reset_overtake_tb.sv: reads and refused schedule writes overtaken by
# rst_n or a bist_en rise, swept in 25 ns steps, each answered status 1 or
# with its own result, and frames sent during a ring reset loading nothing.
# In a flattened netlist the probe of the ring port's held command words has
# no ring port to bind to, which +flat_netlist lets pass with a note.
[[extra_bench]]
top       = "reset_overtake_tb"
files     = ["tests/reset_overtake_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+flat_netlist"]

# =============================================================================
# Writes overtaken by a reset
# =============================================================================

# tests/write_overtake_tb.sv: schedule writes overtaken by rst_n and
# IRQ_ENABLE bit 5 writes of 1 and of 0 overtaken by a bist_en rise, swept in
# 2.5 ns steps, each answered status 0 with its effect in place or status 1
# without it.
[[extra_bench]]
top       = "write_overtake_tb"
files     = ["tests/write_overtake_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+flat_netlist"]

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
# Goal of revision C0
# =============================================================================

# B0's die: the goal of release 1.5, 5% below A0's 4,644,025 um2, which
# B0's 2,098 um side meets with 4,401,604 um2
[[goal]]
figure = "die_area_um2"
max    = 4411800
