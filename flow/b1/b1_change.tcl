# =============================================================================
# b1_change.tcl: revision B1's change in metal on B0
# =============================================================================

# In B0 each response clock gate takes its enable from an OR gate whose
# second input is the inverted core reset. B1 moves the gate's enable pin
# to the OR gate's state decode input, so no spare cell is needed and the
# OR gates are left driving nothing.
proc enable_or {gate} {
  set net [[[[ord::get_db_block] findInst $gate] findITerm GATE] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match sg13g2_or2_* [[$inst getMaster] getName]]} {
        puts "ECO FAIL: $gate/GATE is driven by [[$inst getMaster] getName], not an OR gate"
        exit 1
      }
      return [$inst getName]
    }
  }
  puts "ECO FAIL: $gate/GATE has no driver"
  exit 1
}

set result_or   [enable_or u_core.u_reg_file.u_result_gate.u_cell]
set response_or [enable_or u_core.u_reg_file.u_response_gate.u_cell]

# Both OR gates share the reset term on pin B
set block [ord::get_db_block]
set result_reset   [[[$block findInst $result_or] findITerm B] getNet]
set response_reset [[[$block findInst $response_or] findITerm B] getNet]
if {$result_reset ne $response_reset} {
  puts "ECO FAIL: the OR gates $result_or and $response_or do not share pin B"
  exit 1
}
puts "ECO enable gates: $result_or and $response_or, reset term [$result_reset getName]"

# Nets of B0 that the change reads
set change_sources [list \
  [list execute    pin $result_or   A] \
  [list respond    pin $response_or A] \
  [list metal_bit0 pin {u_core.u_reg_file.g_metal[0].u_option.u_tielo} L_LO] \
]

# No new gates
set change_gates {}

# Start cells whose pins move to another net
set change_moves {
  {u_core.u_reg_file.u_result_gate.u_cell   GATE execute}
  {u_core.u_reg_file.u_response_gate.u_cell GATE respond}
}

# Nets that take another driver: REVISION's metal number from 0 to 1
set change_drivers {
  {metal_bit0 {u_core.u_reg_file.g_metal[0].u_option.u_tiehi} L_HI}
}

# No new flops, so no clock leaf takes a load
set change_leaves {}
