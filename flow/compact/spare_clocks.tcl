# =============================================================================
# spare_clocks.tcl: spare flop clocks from the nearest root gate
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Root gates that close at idle: each lane's, the loop engine's and the
# measurement path's
set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" &&
      [regexp {^u_core\.(gen_lane\\?\[[0-9]+\\?\]\.u_lane\.u_clock_gate|u_engine_gate|u_meas_gate)\.} [$inst getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 8} {
  error "spare clocks: [llength $root_gates] root gates found, not 8"
}

# Centres of the registers below a gate, through any further gates
proc register_points {gate} {
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend points {*}[register_points $inst]
    } elseif {![string match spare_g* [$inst getName]]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return $points
}

set domains {}
foreach gate $root_gates {
  lappend domains [list $gate [register_points $gate]]
}

# =============================================================================
# Flops of each group on the domain of the nearest register
# =============================================================================

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  error "spare clocks: no spare groups"
}

set report [open $::env(REPORTS_DIR)/spare_clocks.rpt w]
dict for {group members} $groups {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set flops {}
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend flops $inst
    }
  }
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]

  set best_gate ""
  set best 1e18
  foreach domain $domains {
    lassign $domain gate points
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
      if {$distance < $best} {
        set best $distance
        set best_gate $gate
      }
    }
  }
  set clock_net [[$best_gate findITerm GCLK] getNet]
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
  }
  puts $report [format "%s: %d flops on %s (%s), nearest register %.1f um" $group [llength $flops] \
    [$clock_net getName] [$best_gate getName] [expr {$best / $dbu}]]
}
close $report
puts "spare clocks: [dict size $groups] groups on their nearest root gate, $::env(REPORTS_DIR)/spare_clocks.rpt"

# =============================================================================
# Scan chains, the spare flops among the rest
# =============================================================================

source [file join [file dirname [info script]] .. scan_stitch.tcl]
