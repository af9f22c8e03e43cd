# =============================================================================
# clocks_func.sdc: clocks of the functional and BIST modes
# =============================================================================

# Core clock, south pad
create_clock -name core_clk -period 7.518 [get_ports core_clk]

# Sample clock forwarded by the front end, west pad
create_clock -name smp_clk -period 24.437 [get_ports smp_clk]

# Register ring clock from the host, north pad
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Forwarded measurement clock, core_clk / 8, defined at its own pad so that
# meas_data and meas_valid are timed against the clock as the board sees it
create_generated_clock -name meas_clk -source [get_ports core_clk] -divide_by 8 [get_ports meas_clk]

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
