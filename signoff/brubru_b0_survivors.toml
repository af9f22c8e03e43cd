# =============================================================================
# brubru_b0_survivors.toml: revision B0 with the survivors bench
# =============================================================================

# Revision B0's sign-off as it stands, with one more bench. Extra benches
# count for the mutant and coverage checks but not at a release, so this
# configuration serves the mutant check and brubru_b0.toml stays the
# release's.
include = ["signoff/brubru_b0.toml"]

# =============================================================================
# Held ring command and test-mode record words
# =============================================================================

# held_command frames a write while core_clk is stopped and reads it back
# once the clock runs again. bypass_records runs lane 0 in test mode and
# checks the record words read through the measurement banks' bypass
# registers.
[[extra_bench]]
top       = "survivors_tb"
files     = ["tests/survivors_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=held_command", "+test=bypass_records"]
