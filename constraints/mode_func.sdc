# =============================================================================
# mode_func.sdc: functional mode settings
# =============================================================================

# test_mode is tied low on the board outside production test.
set_case_analysis 0 [get_ports test_mode]

# scan_en is tied low on the board outside production test.
set_case_analysis 0 [get_ports scan_en]

# bist_en is low in functional operation; the bist mode covers it high.
set_case_analysis 0 [get_ports bist_en]

# scan_in reaches only scan data pins, which scan_en = 0 leaves unused, so it
# gets a bound instead of a board clock.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]

# No hold requirement on scan_in outside shift.
set_false_path -hold -from [get_ports {scan_in[*]}]

# scan_out is gated by test_mode, so the case analysis above holds it low
# and it needs no constraint here.
