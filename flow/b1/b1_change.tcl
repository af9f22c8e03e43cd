# =============================================================================
# b1_change.tcl: revision B1's change in metal on B0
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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# =============================================================================
# Response gates: enable pins off the reset term
# =============================================================================

# In B0 each response clock gate takes its enable from an OR gate whose
# pin B is the inverted core reset. The gate's enable pin moves to the OR
# gate's state decode on pin A, and the OR gate is left driving nothing.
proc enable_or {gate} {
  set inst [driver_inst [[[[ord::get_db_block] findInst $gate] findITerm GATE] getNet]]
  if {$inst eq "NULL" || ![string match sg13g2_or2_* [master_of $inst]]} {
    change_fail "$gate/GATE is not driven by an OR gate"
  }
  return [$inst getName]
}

set result_or   [enable_or u_core.u_reg_file.u_result_gate.u_cell]
set response_or [enable_or u_core.u_reg_file.u_response_gate.u_cell]
if {[[[$block findInst $result_or] findITerm B] getNet] ne [[[$block findInst $response_or] findITerm B] getNet]} {
  change_fail "the OR gates $result_or and $response_or do not share the reset term on pin B"
}
puts "ECO enable gates: $result_or and $response_or"

# =============================================================================
# Ring command words: accept off in a ring reset
# =============================================================================

# B0 forms the inverted accept in one OR gate, which also reads the
# request-acknowledge compare, and one inverter gives accept itself. Every
# load of either moves to a spare pair that adds the ring reset: a NAND of
# accept and the reset for the inverted accept, and an inverter of that.
set request_net [[[$block findInst {u_core.u_ring_port.command_request$_DFFE_PP_}] findITerm Q] getNet]
set ack_net     [[[$block findInst {u_core.u_ring_port.u_ack_sync.stage2$_DFF_P_}] findITerm Q] getNet]
set compare "NULL"
foreach iterm [$request_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_xor2_* [master_of $inst]] && [[$inst findITerm A] getNet] eq $ack_net} {
    set compare $inst
  }
}
if {$compare eq "NULL"} {
  change_fail "no request-acknowledge compare"
}
set accept_or "NULL"
foreach iterm [[output_net $compare] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_or3_* [master_of $inst]]} {
    set accept_or $inst
  }
}
if {$accept_or eq "NULL"} {
  change_fail "no OR gate after the request-acknowledge compare [$compare getName]"
}
set not_accept [output_net $accept_or]
set accept_inv "NULL"
foreach iterm [$not_accept getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [string match sg13g2_inv_* [master_of $inst]] && ![string match rebuffer* [$inst getName]]} {
    set accept_inv $inst
  }
}
if {$accept_inv eq "NULL"} {
  change_fail "no inverter of [$not_accept getName]"
}
set accept_net [output_net $accept_inv]
puts "ECO accept: [$accept_or getName] gives [$not_accept getName], [$accept_inv getName] gives [$accept_net getName]"

# The ring reset for the NAND: the net of the reset's buffer tree nearest
# the accept OR gate among those with a free load under the fanout limit
# of 8
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set reset_root [[[$block findInst u_core.u_ring_reset.u_bypass] findITerm X] getNet]
set pending [list $reset_root]
set reset_branch "NULL"
set reset_distance 1e12
set aim [centre_of $accept_or]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [driver_inst $net]
  set point [centre_of $driver]
  set length [expr {hypot([lindex $point 0] - [lindex $aim 0], [lindex $point 1] - [lindex $aim 1])}]
  if {[sink_count $net] < 8 && $length < $reset_distance} {
    set reset_branch $net
    set reset_distance $length
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [master_of $inst]]} {
      lappend pending [output_net $inst]
    }
  }
}
if {$reset_branch eq "NULL"} {
  change_fail "no net of the ring reset tree has a free load"
}
set reset_driver [driver_inst $reset_branch]
foreach iterm [$reset_driver getITerms] {
  if {[$iterm isOutputSignal]} {
    set reset_pin [[$iterm getMTerm] getName]
  }
}
puts [format "ECO ring reset: %s with %d loads, %.1f um from the accept OR gate" [$reset_branch getName] \
  [sink_count $reset_branch] [expr {$reset_distance / 1000.0}]]

proc load_moves {net source skip} {
  set moves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $skip} {
      continue
    }
    lappend moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $source]
  }
  return $moves
}

# The accept nets also reach one bit of the ring port's state, which keeps
# B0's accept. Below the two moved nets, every gate input of the buffer and
# inverter tree whose logic reaches a register other than the command words
# moves back to B0's accept of its own polarity.
proc is_register {inst} {
  return [string match sg13g2_*df* [master_of $inst]]
}

proc is_command_word {inst} {
  return [regexp {^u_core\.u_ring_port\.command_(write|addr|data)} [$inst getName]]
}

proc reaches_other_register {inst} {
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    if {[is_register $current]} {
      if {![is_command_word $current]} {
        return 1
      }
      continue
    }
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  return 0
}

proc keep_moves {net inverted skip} {
  set moves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $skip} {
      continue
    }
    set master [master_of $inst]
    if {[string match sg13g2_buf_* $master]} {
      lappend moves {*}[keep_moves [output_net $inst] $inverted NULL]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend moves {*}[keep_moves [output_net $inst] [expr {!$inverted}] NULL]
    } elseif {[reaches_other_register $inst]} {
      set source [expr {$inverted ? "accept" : "not_accept"}]
      lappend moves [list [$inst getName] [[$iterm getMTerm] getName] $source]
      puts "ECO kept on B0's accept: [$inst getName]/[[$iterm getMTerm] getName] ([master_of $inst])"
    }
  }
  return $moves
}

# =============================================================================
# The change
# =============================================================================

# Nets of B0 that the change reads
set change_sources [list \
  [list execute    pin  $result_or   A] \
  [list respond    pin  $response_or A] \
  [list accept     pin  [$accept_inv getName] Y] \
  [list not_accept pin  [$accept_or getName] X] \
  [list ring_reset pin  [$reset_driver getName] $reset_pin] \
  [list metal_bit0 pin  {u_core.u_reg_file.g_metal[0].u_option.u_tielo} L_LO] \
]

# New gates in spare cells: name, cell, inputs, output
set change_gates {
  {accept_gate  nand2_1 {A accept B ring_reset} {Y accept_held_n}}
  {accept_held  inv_1   {A accept_held_n}       {Y accept_held}}
}

# Start cells whose pins move to another net
set change_moves [concat \
  [list \
    {u_core.u_reg_file.u_result_gate.u_cell   GATE execute} \
    {u_core.u_reg_file.u_response_gate.u_cell GATE respond}] \
  [load_moves $not_accept accept_held_n $accept_inv] \
  [load_moves $accept_net accept_held NULL] \
  [keep_moves $not_accept 0 $accept_inv] \
  [keep_moves $accept_net 1 NULL]]
puts "ECO accept and kept loads moved: [expr {[llength $change_moves] - 2}]"

# Nets that take another driver: REVISION's metal number from 0 to 1
set change_drivers {
  {metal_bit0 {u_core.u_reg_file.g_metal[0].u_option.u_tiehi} L_HI}
}

# No new flops, so no clock leaf takes a load
set change_leaves {}
