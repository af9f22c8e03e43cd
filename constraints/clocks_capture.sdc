# =============================================================================
# clocks_capture.sdc: scan clock of the capture mode
# =============================================================================

# Capture runs at the core period from the core clock pad, so that one capture
# pulse at speed is timed too; the test clock muxes put every domain on it.
create_clock -name scan_clk -period 7.518 [get_ports core_clk]

# =============================================================================
# Margins
# =============================================================================

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]
