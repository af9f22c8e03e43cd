# =============================================================================
# b2_change.tcl: revision B2's change in metal on B1
# =============================================================================

set block [ord::get_db_block]

proc change_fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc flop_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    change_fail "no flop $name"
  }
  return [[$inst findITerm Q] getNet]
}

# The net a pin reads, followed back through buffers
proc root_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [master_of [$driver getInst]]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# =============================================================================
# Start nets: the execute and commit states, the write flag and the status
# =============================================================================

# B1's result gate takes the execute state on its enable pin.
set execute [[[$block findInst u_core.u_reg_file.u_result_gate.u_cell] findITerm GATE] getNet]
set execute_driver [driver_iterm $execute]
if {$execute_driver eq "NULL"} {
  change_fail "the result gate's enable has no driver"
}

set write_q  [flop_output {u_core.u_reg_file.write_q$_DFF_P_}]
set status_0 [flop_output {u_core.u_reg_file.response_status[0]$_DFF_P_}]
set status_1 [flop_output {u_core.u_reg_file.response_status[1]$_DFF_P_}]

# =============================================================================
# The gates that read the execute state
# =============================================================================

# The write decode is a NAND of the execute state and the write flag, which
# every register write, clear and arm reads. The schedule bank enable is a
# NAND3 of the execute state, the schedule space and no swap armed.
set write_nand "NULL"
set write_pin  ""
set host_nand  "NULL"
set host_pin   ""
foreach iterm [$execute getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [master_of $inst]
  if {[string match sg13g2_nand2_* $master]} {
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    if {[root_of [[$inst findITerm $other] getNet]] eq $write_q} {
      if {$write_nand ne "NULL"} {
        change_fail "two write decodes on the execute state"
      }
      set write_nand $inst
      set write_pin [[$iterm getMTerm] getName]
    }
  } elseif {[string match sg13g2_nand3_* $master]} {
    if {$host_nand ne "NULL"} {
      change_fail "two NAND3 gates on the execute state"
    }
    set host_nand $inst
    set host_pin [[$iterm getMTerm] getName]
  }
}
if {$write_nand eq "NULL"} {
  change_fail "no NAND of the execute state and the write flag"
}
if {$host_nand eq "NULL"} {
  change_fail "no schedule bank enable on the execute state"
}
puts "ECO write decode: [$write_nand getName]/$write_pin, [llength [[output_net $write_nand] getITerms]] pins on [[output_net $write_nand] getName]"
puts "ECO bank enable: [$host_nand getName]/$host_pin"

# =============================================================================
# The change
# =============================================================================

# Nets of B1 that the change reads
set change_sources [list \
  [list execute  pin [[$execute_driver getInst] getName] [[$execute_driver getMTerm] getName]] \
  [list state_0  pin {u_core.u_reg_file.state[0]$_DFFE_PN0P_} Q] \
  [list state_1  pin {u_core.u_reg_file.state[1]$_DFFE_PN0P_} Q] \
  [list state_2  pin {u_core.u_reg_file.state[2]$_DFFE_PN0P_} Q] \
  [list write_q  pin {u_core.u_reg_file.write_q$_DFF_P_} Q] \
  [list status_0 pin {u_core.u_reg_file.response_status[0]$_DFF_P_} Q] \
  [list status_1 pin {u_core.u_reg_file.response_status[1]$_DFF_P_} Q] \
  [list metal_bit0 pin {u_core.u_reg_file.g_metal[0].u_option.u_tiehi} L_HI] \
  [list metal_bit1 pin {u_core.u_reg_file.g_metal[1].u_option.u_tielo} L_LO] \
]

# New gates in spare cells: the commit state (4) decoded in full, and the
# bank taken by a read in the execute state and by a write in the commit
# state after status 0. The states above COMMIT never occur, but the full
# decode keeps the change equal to the RTL in every state.
set change_gates {
  {low_bits_0   nor2_1  {A state_0 B state_1}                {Y low_bits_0}}
  {commit_n     nand2_1 {A state_2 B low_bits_0}             {Y commit_n}}
  {commit       inv_1   {A commit_n}                         {Y commit}}
  {status_ok    nor2_1  {A status_0 B status_1}              {Y status_ok}}
  {commit_ok_n  nand2_1 {A commit B status_ok}               {Y commit_ok_n}}
  {commit_ok    inv_1   {A commit_ok_n}                      {Y commit_ok}}
  {bank_slot    mux2_1  {A0 execute A1 commit_ok S write_q}  {X bank_slot}}
}

# Start cells whose pins move to another net
set change_moves [list \
  [list [$write_nand getName] $write_pin commit] \
  [list [$host_nand getName]  $host_pin  bank_slot]]

# Nets that take another driver: REVISION's metal number from 1 to 2
set change_drivers {
  {metal_bit0 {u_core.u_reg_file.g_metal[0].u_option.u_tielo} L_LO}
  {metal_bit1 {u_core.u_reg_file.g_metal[1].u_option.u_tiehi} L_HI}
}

# No new flops, so no clock leaf takes a load
set change_leaves {}
