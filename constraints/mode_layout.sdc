# =============================================================================
# mode_layout.sdc: settings for placement, clock tree and routing
# =============================================================================

# test_mode low keeps the functional clocks on their own trees.
set_case_analysis 0 [get_ports test_mode]

# scan_en and bist_en stay free during layout, so that shift paths get hold
# repair, scan_en gets a buffer tree and both BIST and functional memory paths
# are timed. They are timed as core-domain inputs here; the sign-off modes
# hold them by case analysis.
set_input_delay -clock core_clk -max 0.0 [get_ports {scan_en bist_en}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_en bist_en}]

# scan_en and bist_en change only between test phases, never near a clock
# edge, so hold repair must not pad their trees.
set_false_path -hold -from [get_ports {scan_en bist_en}]

# scan_in is timed against core_clk, which shares its pad and tree with
# scan_clk, so that the first flop of each chain gets hold repair. The early
# arrival of -0.2 ns keeps hold margin at the fast corner, where the shift
# mode's gates in test mode reach the first flops by other branches.
set_input_delay -clock core_clk -max 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min -0.2 [get_ports {scan_in[*]}]

# scan_out shows the functional value of a chain's last flop, which nothing
# samples outside shift, so it gets a bound instead of a board clock.
set_max_delay 7.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# No hold requirement on scan_out outside shift.
set_false_path -hold -to [get_ports {scan_out[*]}]
