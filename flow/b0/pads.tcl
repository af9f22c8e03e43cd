# =============================================================================
# pads.tcl: revision B0's pad ring, supply pads kept off their neighbours
# =============================================================================

# The release pad script places every edge with uniform spacing. On B0's
# 2,098 um die the south edge's 18 pads leave 18 um along their row, which
# uniform spacing rounds to no gap at all, so the south edge is spread here
# instead: a gap of at least one site between every two neighbours, the
# rest split between the two ends. The order and the other edges are the
# release script's.
rename place_pads release_place_pads

proc place_pads {args} {
  set row_name [lindex $args [expr {[lsearch -exact $args -row] + 1}]]
  set pads [lindex $args end]
  if {$row_name ne "IO_SOUTH"} {
    return [release_place_pads {*}$args]
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set row NULL
  foreach candidate [$block getRows] {
    if {[$candidate getName] eq $row_name} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "pads: no row $row_name"
  }
  set box    [$row getBBox]
  set site   [[$row getSite] getWidth]
  set widths {}
  foreach pad $pads {
    lappend widths [[[$block findInst $pad] getMaster] getWidth]
  }
  set spare  [expr {[$box xMax] - [$box xMin] - [tcl::mathop::+ {*}$widths]}]
  set inner  [expr {[llength $pads] - 1}]
  set gap    [expr {max($site, ($spare / ([llength $pads] + 1)) / $site * $site)}]
  if {$spare < $inner * $gap} {
    error [format "pads: the %s row has %.1f um beside its pads, %d gaps of a site need %.1f um" \
      $row_name [expr {double($spare) / $dbu}] $inner [expr {double($inner * $gap) / $dbu}]]
  }
  set x [expr {[$box xMin] + ($spare - $inner * $gap) / 2 / $site * $site}]
  foreach pad $pads width $widths {
    place_pad -row $row_name -location [expr {double($x) / $dbu}] $pad
    set x [expr {$x + $width + $gap}]
  }
  puts [format "pads: %s spread by hand, %d pads %.1f um apart" $row_name [llength $pads] [expr {double($gap) / $dbu}]]
}

source [file join [file dirname [info script]] .. pads.tcl]
