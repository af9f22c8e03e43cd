# =============================================================================
# free_core_fill.tcl: the cells' share of the core left free by macros and
# placement blockages
# =============================================================================

# A report, not a check. NET_DB is a database after macro placement. The
# free core is the core less the macros and every blockage, hard or soft,
# counted as compact/macros.tcl counts it (overlapping blockages twice).
read_db $::env(NET_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set free  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    BLOCK { set free [expr {$free - $area}] }
    CORE  { set cells [expr {$cells + $area}] }
  }
}
if {$free <= 0} {
  puts "FAIL no free core in $::env(NET_DB)"
  exit 1
}
puts [format "free core %.0f um2, cells %.0f um2, %.1f%% of the free core" $free $cells [expr {100.0 * $cells / $free}]]
