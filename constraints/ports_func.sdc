# =============================================================================
# ports_func.sdc: board interfaces in the functional and BIST modes
# =============================================================================

# Board drivers and loads: 2 pF on the 4 mA outputs to host and tester,
# 10 pF on the measurement outputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 2.0 [all_outputs]
set_load 10.0 [get_ports {meas_clk meas_valid meas_data[*]}]

# Asynchronous inputs get a reference arrival so that their paths are timed;
# the bound itself is the set_max_delay in async_inputs.sdc.
set_input_delay -clock core_clk 0.0 [get_ports {rst_n smp_rst_n ring_rst_n tp_in}]

# =============================================================================
# West: sample bus, against smp_clk at its pin
# =============================================================================

set_input_delay -clock smp_clk -max 11.0 [get_ports {smp_i[*] smp_q[*]}]
set_input_delay -clock smp_clk -min  0.0 [get_ports {smp_i[*] smp_q[*]}]

# =============================================================================
# East: measurement bytes, against meas_clk at its pin
# =============================================================================

set_output_delay -clock meas_clk -max 24.0 [get_ports {meas_valid meas_data[*]}]
set_output_delay -clock meas_clk -min  0.0 [get_ports {meas_valid meas_data[*]}]

# meas_valid and meas_data change only on the core edge that lowers meas_clk,
# four core cycles ahead of the meas_clk rise that the board captures on.
# Setup is therefore checked over four core cycles instead of the nearest
# edge pair.
set_multicycle_path -setup -start 4 -from [get_clocks core_clk] -to [get_clocks meas_clk]

# Hold for that launch edge is checked against the meas_clk rise half a
# meas_clk period before it; a hold multiplier of seven moves the check there
# from the default edge pair.
set_multicycle_path -hold -start 7 -from [get_clocks core_clk] -to [get_clocks meas_clk]

# =============================================================================
# North: register ring and interrupt, against ring_clk at its pin
# =============================================================================

set_input_delay -clock ring_clk -max 45.0 [get_ports {ring_sdi ring_frame}]
set_input_delay -clock ring_clk -min  0.0 [get_ports {ring_sdi ring_frame}]

set_output_delay -clock ring_clk -max 45.0 [get_ports {ring_sdo irq}]
set_output_delay -clock ring_clk -min  0.0 [get_ports {ring_sdo irq}]

# =============================================================================
# South: memory BIST status
# =============================================================================

# bist_done and bist_fail are read by the tester after the March test has
# ended, so they are bounded like asynchronous outputs instead of timed to a
# board clock.
set_max_delay 7.5 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]

# No hold requirement on the static BIST status.
set_false_path -hold -to [get_ports {bist_done bist_fail}]
