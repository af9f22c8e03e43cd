# =============================================================================
# async_inputs.sdc: resets and time pulse, bounded in every mode
# =============================================================================

# rst_n is asserted asynchronously and released through the core reset
# synchronizer (or taken straight to the flops by the test-mode reset mux).
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no board clock, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# smp_rst_n is asynchronous, released through the sample-domain synchronizer
# and the core-side FIFO clear synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports smp_rst_n]

# smp_rst_n has no board clock, so it has no hold requirement.
set_false_path -hold -from [get_ports smp_rst_n]

# ring_rst_n is asynchronous, released through the ring-domain synchronizer
# and the core-side ring handshake clear synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports ring_rst_n]

# ring_rst_n has no board clock, so it has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# tp_in is an asynchronous time pulse, sampled by a two-stage synchronizer in
# the core domain.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports tp_in]

# tp_in has no board clock, so it has no hold requirement.
set_false_path -hold -from [get_ports tp_in]
