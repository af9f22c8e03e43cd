# =============================================================================
# brubru_b2.toml: sign-off of the compact die, revision B2
# =============================================================================

# Revision B1 with every write landing in the commit cycle, together with
# the acknowledge, and metal number 2 in REVISION, made in metal only on
# B1's routed layout (doc/spec.rst 19).
include  = ["signoff/brubru.limits.toml", "signoff/brubru_common.toml", "signoff/brubru_bist_result.toml",
            "signoff/brubru_b2_frozen.toml"]
name     = "brubru-compact-b2"
design   = "flow/b2/design_b2.json"
patience = 3

[files]
synth = "build/b2/synth/brubru.v"
def   = "build/b0/orfs/results/ihp-sg13g2/brubru/b2/6_final.def"
gds   = "build/b0/brubru_b2.gds"

# =============================================================================
# Faulty memories: each read port once, and a fault on the last read
# =============================================================================

# As release 1.1: the last four runs fault port B of loop_state1 from the
# last read of the test on, so that its flag rises with bist_done, and frame
# a BIST_RESULT read on the 2nd to 5th ring_clk edge after bist_done rises.
[[extra_bench]]
top       = "brubru_tb"
files     = ["build/b2/src/model/brubru_model.sv", "build/b2/src/tb/brubru_stimulus.sv",
             "build/b2/src/tb/brubru_scoreboard.sv", "build/b2/src/tb/brubru_tb.sv"]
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

# A1's bench (tests/memory_test_irq_tb.sv), run with B2's revision: bit 5 and
# irq through three memory tests, started by register and by pin, with ring
# resets in the hold and the enable left at 0, and REVISION reading 0xB2.
[[extra_bench]]
top       = "memory_test_irq_tb"
files     = ["tests/memory_test_irq_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+revision=b2"]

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
# Goal of revision B2
# =============================================================================

# B2 keeps B0's outline (doc/spec.rst 17.3), a die side of 2,098 um, and
# B0's goal of 5% below A0's 4,644,025 um2.
[[goal]]
figure = "die_area_um2"
max    = 4411800
