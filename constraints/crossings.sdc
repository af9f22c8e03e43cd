# =============================================================================
# crossings.sdc: bounds between the asynchronous clocks
# =============================================================================

# Every path between two of core_clk, smp_clk and ring_clk is a synchronized
# crossing. Each direction gets a bound of one core period, ignoring clock
# latency, which keeps Gray pointer bits and held words well inside one
# receiving cycle. Hold has no meaning between unrelated clocks. smp_clk and
# ring_clk have no crossing between them and get no exception, so that a path
# between them shows up as a timing failure.

# =============================================================================
# Sample FIFO
# =============================================================================

# smp_clk to core_clk: Gray write pointer into its synchronizer, FIFO words
# read after that synchronizer qualifies them, sample-side reset clear.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]

# smp_clk to core_clk, hold: unrelated clocks.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# core_clk to smp_clk: Gray read pointer into its synchronizer and the
# core-side reset clear of the write side.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]

# core_clk to smp_clk, hold: unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# =============================================================================
# Register ring port, interrupt and status
# =============================================================================

# ring_clk to core_clk: toggle request into its synchronizer, held command
# word read once the request is seen, ring-side reset clear.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ring_clk to core_clk, hold: unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core_clk to ring_clk: toggle acknowledge and held response word, interrupt
# and status flags into their ring-side synchronizers, core-side reset clear.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# core_clk to ring_clk, hold: unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
