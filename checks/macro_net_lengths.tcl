# =============================================================================
# macro_net_lengths.tcl: half-perimeter length of the nets on each macro's
# signal pins, to compare how far the logic lies from each macro
# =============================================================================

# NET_DB is the database; NET_UNITS the unit names of the macros.
read_db $::env(NET_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach unit $::env(NET_UNITS) {
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\[./\])${unit}(\[./\]|\$)" [$inst getName]]} {
      set macro $inst
    }
  }
  if {$macro eq ""} {
    puts "FAIL no macro under $unit"
    exit 1
  }
  set lengths {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] < 2} {
      continue
    }
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach term $terms {
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    lappend lengths [expr {($x1 - $x0 + $y1 - $y0) / $dbu}]
  }
  set count [llength $lengths]
  set total [tcl::mathop::+ 0.0 {*}$lengths]
  set sorted [lsort -real $lengths]
  puts [format "%s: %d nets, mean %.1f um, median %.1f um, max %.1f um, total %.0f um" $unit $count \
    [expr {$count ? $total / $count : 0}] [expr {$count ? [lindex $sorted [expr {$count / 2}]] : 0}] \
    [expr {$count ? [lindex $sorted end] : 0}] $total]
}
