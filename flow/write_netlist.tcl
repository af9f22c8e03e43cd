# =============================================================================
# write_netlist.tcl: a layout database as a Verilog netlist
# =============================================================================

read_db $::env(NETLIST_DB)

# Bond pads, pad fillers, corners, fillers and decaps have no logic view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach pattern {bondpad_* sg13g2_Filler* sg13g2_Corner* sg13g2_fill_* sg13g2_decap_*} {
      if {[string match $pattern $name]} {
        lappend physical $name
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
