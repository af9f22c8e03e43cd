# =============================================================================
# write_netlist.tcl: a layout database as a Verilog netlist
# =============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
