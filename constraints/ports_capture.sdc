# =============================================================================
# ports_capture.sdc: tester interface in the capture mode
# =============================================================================

# Board drivers and loads: 2 pF on the 4 mA outputs to host and tester,
# 10 pF on the measurement outputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 2.0 [all_outputs]
set_load 10.0 [get_ports {meas_clk meas_valid meas_data[*]}]

# Asynchronous inputs get a reference arrival so that their paths are timed;
# the bound itself is the set_max_delay in async_inputs.sdc.
set_input_delay -clock scan_clk 0.0 [get_ports {rst_n smp_rst_n ring_rst_n tp_in}]

# The tester sets the data inputs during shift and holds them through the
# capture pulse, at least a scan period away from any capture edge, so they
# are bounded like static inputs instead of timed to the capture edge.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {scan_in[*] smp_i[*] smp_q[*] ring_sdi ring_frame}]

# No hold requirement on inputs that are steady around the capture edge.
set_false_path -hold -from [get_ports {scan_in[*] smp_i[*] smp_q[*] ring_sdi ring_frame}]

# The tester strobes the outputs only after the capture pulse, before the
# next shift, so they are bounded like asynchronous outputs instead of timed
# to the capture edge.
set_max_delay 7.5 -ignore_clock_latency -to [all_outputs]

# No hold requirement on outputs that are strobed after the capture pulse.
set_false_path -hold -to [all_outputs]
