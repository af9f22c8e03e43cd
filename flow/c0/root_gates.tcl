# =============================================================================
# root_gates.tcl: the core clock's root gates gathered at its sinks' centre
# =============================================================================

# The tree ahead of the root gates runs in every cycle, parked or not, so
# its span is set by where the gates sit. The gates go to the centre of the
# core clock's sinks, and detailed placement sets them side by side there.
source [file join [file dirname [info script]] .. compact spare_clocks.tcl]

if {![info exists ::env(BRUBRU_ROOT_GATES)] || $::env(BRUBRU_ROOT_GATES) ne "centre"} {
  puts "root gates: left where global placement put them"
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lane_gate [$block findInst {u_core.gen_lane\[0\].u_lane.u_clock_gate.u_cell}]
if {$lane_gate eq "NULL"} {
  error "root gates: lane 0's clock gate not found"
}
set core_net [[$lane_gate findITerm CLK] getNet]

set gates {}
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr sinks
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] < 8} {
  error "root gates: [llength $gates] gates on [$core_net getName], expected the lanes', the engine's and more"
}

set centre_x [expr {round($sum_x / $sinks)}]
set centre_y [expr {round($sum_y / $sinks)}]
set moved 0.0
foreach gate $gates {
  set box [$gate getBBox]
  set x [expr {$centre_x - [$box getDX] / 2}]
  set y [expr {$centre_y - [$box getDY] / 2}]
  set moved [expr {$moved + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
puts [format "root gates: %d gates of %s moved to (%.1f, %.1f) um, %.0f um in all, %d sinks" \
  [llength $gates] [$core_net getName] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
  [expr {$moved / $dbu}] $sinks]
