# =============================================================================
# inputs_layout_c0.sdc: sample bus hold aim in revision C0's layout
# =============================================================================

# The sample flops take smp_clk through the test clock multiplexer and a
# tree balanced against the core clock's deepest registers, which C0's extra
# gate level makes later. Under the 5% derates that left the sample bus
# short of hold at the fast corner, so the layout's repair aims 0.15 ns
# early on it. The sign-off keeps ports_func.sdc's 0.0 ns.
set_input_delay -clock smp_clk -min -0.15 [get_ports {smp_i[*] smp_q[*]}]
