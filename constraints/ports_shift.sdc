# =============================================================================
# ports_shift.sdc: tester interface in the shift mode
# =============================================================================

# Board drivers and loads: 2 pF on the 4 mA outputs to host and tester,
# 10 pF on the measurement outputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 2.0 [all_outputs]
set_load 10.0 [get_ports {meas_clk meas_valid meas_data[*]}]

# Asynchronous inputs get a reference arrival so that their paths are timed;
# the bound itself is the set_max_delay in async_inputs.sdc.
set_input_delay -clock scan_clk 0.0 [get_ports {rst_n smp_rst_n ring_rst_n tp_in}]

# Tester drive, a quarter of the scan period after the scan_clk edge
set_input_delay -clock scan_clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -min  0.0 [get_ports {scan_in[*]}]

# In shift every flop takes its scan input, so the functional data inputs
# reach no selected pin. They keep a bound but no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {smp_i[*] smp_q[*] ring_sdi ring_frame}]

# No hold requirement on functional inputs that shift does not sample.
set_false_path -hold -from [get_ports {smp_i[*] smp_q[*] ring_sdi ring_frame}]

# Tester strobe, a quarter of the scan period before the next scan_clk edge
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min  0.0 [all_outputs]
