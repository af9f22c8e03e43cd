# =============================================================================
# loop_engine_place.tcl: where the loop engine's cells lie against the
# loop-state stack of the compact die
# =============================================================================

# A report, not a check. NET_DB is a placed database. The channel is the
# space between the two loop-state macros, as wide as they are; "beside"
# is the ground west of the stack below its top edge.
read_db $::env(NET_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach unit {u_loop_state0 u_loop_state1} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*${unit}.*" [$inst getName]]} {
      set box($unit) [$inst getBBox]
    }
  }
  if {![info exists box($unit)]} {
    puts "FAIL no macro under $unit"
    exit 1
  }
}
set x0 [$box(u_loop_state0) xMin]
set x1 [$box(u_loop_state0) xMax]
set y0 [$box(u_loop_state0) yMax]
set y1 [$box(u_loop_state1) yMin]
set top [$box(u_loop_state1) yMax]

array set count {channel 0 beside 0 elsewhere 0}
array set area  {channel 0.0 beside 0.0 elsewhere 0.0}
foreach inst [$block getInsts] {
  if {![string match u_core.u_loop_engine.* [$inst getName]]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    set where channel
  } elseif {$x < $x0 && $y <= $top} {
    set where beside
  } else {
    set where elsewhere
  }
  incr count($where)
  set area($where) [expr {$area($where) + double([$cell dx]) * [$cell dy] / $dbu / $dbu}]
}
set total [expr {$area(channel) + $area(beside) + $area(elsewhere)}]
if {$total == 0} {
  puts "FAIL no loop engine cells"
  exit 1
}
puts [format "channel %.1f x %.1f um" [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
foreach where {channel beside elsewhere} {
  puts [format "loop engine %-9s %5d cells, %8.0f um2 (%.0f%%)" $where $count($where) $area($where) \
    [expr {100.0 * $area($where) / $total}]]
}
