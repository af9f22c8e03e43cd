# =============================================================================
# tie_clusters.tcl: one tie cell for each cluster of nearby loads
# =============================================================================

source [file join [file dirname [info script]] tie_rule.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set reach    [expr {round($tie_reach * $dbu)}]
set distance [expr {round($tie_distance * $dbu)}]
set ::tie_cells   {high sg13g2_tiehi low sg13g2_tielo}
set ::tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# =============================================================================
# Tie nets that may change
# =============================================================================

# The spare groups, the revision register and every held tie or net keep
# their ties as they are.
set held [dict create spare 0 revision 0 held 0]
set ties_before  0
set area_before  0.0
set lockup_loads 0
set macro_ties   0
set macro_loads  0
set macro_area   0.0
array unset movable
foreach polarity {high low} {
  set free_ties($polarity) {}
  set load_pins($polarity) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {![dict exists $::tie_outputs $cell]} {
    continue
  }
  set name   [$inst getName]
  set output [$inst findITerm [dict get $::tie_outputs $cell]]
  set net    [$output getNet]
  if {[string match spare_g* $name]} {
    dict incr held spare
    continue
  }
  if {[regexp {^u_core\.u_reg_file\..*metal} $name]} {
    dict incr held revision
    continue
  }
  if {[$inst isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch])} {
    dict incr held held
    continue
  }
  set polarity [expr {$cell eq "sg13g2_tiehi" ? "high" : "low"}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set movable($inst) 1
  incr ties_before
  set area_before [expr {$area_before + $area}]
  if {$net eq "NULL"} {
    lappend free_ties($polarity) $inst
    continue
  }

  # A tie net holds its tie's output and inputs of standard cells or macros.
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    error "tie clusters: net [$net getName] of $name is special, not a signal net, or reaches a port"
  }
  set macro_pins 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set load  [$iterm getInst]
    set mterm [$iterm getMTerm]
    set kind  "[[$load getMaster] getName]/[$mterm getName]"
    if {[$iterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" ||
        [[$load getMaster] getType] ni {CORE BLOCK}} {
      error "tie clusters: net [$net getName] of $name has the load [$load getName] ($kind), not an input of a standard cell or macro"
    }
    if {[string match spare_g* [$load getName]] || [$load isDoNotTouch]} {
      error "tie clusters: net [$net getName] of $name reaches the held cell [$load getName] ($kind)"
    }

    # Setup repair gives every macro input a tie of its own beside the pin
    # again (654 ties on A0's placement when they were clustered), so
    # macro inputs keep their ties and only the standard-cell loads of such
    # a tie are clustered.
    if {[[$load getMaster] getType] eq "BLOCK"} {
      incr macro_pins
      continue
    }

    # A lockup latch's clear is held high like a flop's, and the
    # placement repair already shares its tie with neighbouring flops.
    if {[string match scan_lockup_* [$load getName]]} {
      incr lockup_loads
    }
    lappend load_pins($polarity) [list $iterm $inst]
  }
  if {$macro_pins} {
    incr macro_ties
    incr macro_loads $macro_pins
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend free_ties($polarity) $inst
  }
}

# =============================================================================
# Where a tie can go
# =============================================================================

# The rule reads the output pin, so every obstacle grows by the tie's extent
# around that pin, either way up since legalization may flip the cell.
set ::tie_pin_offset [dict create]
set margin_left  0
set margin_right 0
set margin_y     0
foreach {polarity cell} $::tie_cells {
  set master [$db findMaster $cell]
  set pin_box [[$master findMTerm [dict get $::tie_outputs $cell]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  dict set ::tie_pin_offset $cell [list $pin_x $pin_y]
  set margin_left  [expr {max($margin_left, [$master getWidth] - $pin_x)}]
  set margin_right [expr {max($margin_right, $pin_x)}]
  set margin_y     [expr {max($margin_y, $pin_y, [$master getHeight] - $pin_y)}]
}
set ::tie_region [list [expr {[$core xMin] + $margin_right}] [expr {[$core yMin] + $margin_y}] \
  [expr {[$core xMax] - $margin_left}] [expr {[$core yMax] - $margin_y}]]

# Macros with their halos, hard blockages, and fixed cells (a spare group
# as one box), by bins of 40 um. Ties that this step may move are left out,
# since a second run finds its own ties held.
set ::tie_bin [expr {40 * $dbu}]
array unset ::tie_obstacles
set boxes {}
set groups [dict create]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {([[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}) ||
      [info exists movable($inst)]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] || [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } elseif {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend boxes {*}[dict values $groups]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set grown [list [expr {$x0 - $margin_left}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_right}] [expr {$y1 + $margin_y}]]
  lassign $grown x0 y0 x1 y1
  for {set column [expr {$x0 / $::tie_bin}]} {$column <= $x1 / $::tie_bin} {incr column} {
    for {set row [expr {$y0 / $::tie_bin}]} {$row <= $y1 / $::tie_bin} {incr row} {
      lappend ::tie_obstacles($column,$row) $grown
    }
  }
}

# Nearest point to X Y, within the core, where the tie's output pin can sit
# clear of every obstacle
proc tie_spot {x y} {
  lassign $::tie_region rx0 ry0 rx1 ry1
  set x [expr {min(max($x, $rx0), $rx1)}]
  set y [expr {min(max($y, $ry0), $ry1)}]
  set best {}
  set best_distance 0
  set points [list [list $x $y]]
  for {set depth 0} {$depth < 4 && [llength $points]} {incr depth} {
    set next {}
    foreach point $points {
      lassign $point px py
      set inside {}
      set key "[expr {$px / $::tie_bin}],[expr {$py / $::tie_bin}]"
      if {[info exists ::tie_obstacles($key)]} {
        foreach box $::tie_obstacles($key) {
          lassign $box x0 y0 x1 y1
          if {$x0 < $px && $px < $x1 && $y0 < $py && $py < $y1} {
            lappend inside $box
          }
        }
      }
      if {![llength $inside]} {
        set spot_distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $spot_distance < $best_distance} {
          set best $point
          set best_distance $spot_distance
        }
        continue
      }
      foreach box $inside {
        lassign $box x0 y0 x1 y1
        foreach exit [list [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]] {
          lassign $exit ex ey
          if {$rx0 <= $ex && $ex <= $rx1 && $ry0 <= $ey && $ey <= $ry1} {
            lappend next $exit
          }
        }
      }
    }
    set points [lsort -unique $next]
  }
  if {$best eq {}} {
    return [list $x $y]
  }
  return $best
}

# =============================================================================
# Clusters
# =============================================================================

# Each polarity's loads are taken off their ties and clustered anew. The
# seed of the next cluster is the load with the fewest free neighbours
# within two reaches, so that outlying loads are served first; it takes its
# nearest free neighbours while the tie's spot stays within one reach of
# them all.
foreach polarity {high low} {
  foreach load $load_pins($polarity) {
    [lindex $load 0] disconnect
  }
}

set clusters {}
foreach polarity {high low} {
  array unset load_x
  array unset load_y
  array unset neighbours
  array unset count
  array unset bucket
  array unset bins
  array unset taken
  set pins {}
  set index 0
  foreach load $load_pins($polarity) {
    set iterm [lindex $load 0]
    set box [$iterm getBBox]
    set load_x($index) [expr {([$box xMin] + [$box xMax]) / 2}]
    set load_y($index) [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend bins([expr {$load_x($index) / (2 * $reach)}],[expr {$load_y($index) / (2 * $reach)}]) $index
    lappend pins $iterm
    incr index
  }
  set total $index

  for {set i 0} {$i < $total} {incr i} {
    set column [expr {$load_x($i) / (2 * $reach)}]
    set row    [expr {$load_y($i) / (2 * $reach)}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists bins([expr {$column + $dx}],[expr {$row + $dy}])]} {
          continue
        }
        foreach j $bins([expr {$column + $dx}],[expr {$row + $dy}]) {
          set gap [expr {abs($load_x($j) - $load_x($i)) + abs($load_y($j) - $load_y($i))}]
          if {$j != $i && $gap <= 2 * $reach} {
            lappend near [list $gap $j]
          }
        }
      }
    }
    set neighbours($i) [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $near]] {lindex $item 1}]
    set count($i) [llength $neighbours($i)]
    dict set bucket($count($i)) $i 1
  }

  set left $total
  while {$left > 0} {
    for {set fewest 0} {![info exists bucket($fewest)] || ![dict size $bucket($fewest)]} {incr fewest} {}
    dict for {seed unused} $bucket($fewest) {
      break
    }

    set members [list $seed]
    set spot [tie_spot $load_x($seed) $load_y($seed)]
    set u0 [expr {$load_x($seed) + $load_y($seed)}]
    set u1 $u0
    set v0 [expr {$load_x($seed) - $load_y($seed)}]
    set v1 $v0
    foreach j $neighbours($seed) {
      if {[llength $members] >= $tie_fanout} {
        break
      }
      if {[info exists taken($j)]} {
        continue
      }
      set u [expr {$load_x($j) + $load_y($j)}]
      set v [expr {$load_x($j) - $load_y($j)}]
      set try_u0 [expr {min($u0, $u)}]
      set try_u1 [expr {max($u1, $u)}]
      set try_v0 [expr {min($v0, $v)}]
      set try_v1 [expr {max($v1, $v)}]
      if {$try_u1 - $try_u0 > 2 * $reach || $try_v1 - $try_v0 > 2 * $reach} {
        continue
      }

      # The point nearest to all in Manhattan distance is the centre of
      # their box turned by 45 degrees.
      set centre_u [expr {($try_u0 + $try_u1) / 2}]
      set centre_v [expr {($try_v0 + $try_v1) / 2}]
      set try_spot [tie_spot [expr {($centre_u + $centre_v) / 2}] [expr {($centre_u - $centre_v) / 2}]]
      lassign $try_spot sx sy
      set fits 1
      foreach k [concat $members $j] {
        if {abs($load_x($k) - $sx) + abs($load_y($k) - $sy) > $reach} {
          set fits 0
          break
        }
      }
      if {$fits} {
        lappend members $j
        set spot $try_spot
        lassign [list $try_u0 $try_u1 $try_v0 $try_v1] u0 u1 v0 v1
      }
    }

    foreach k $members {
      set taken($k) 1
      dict unset bucket($count($k)) $k
      incr left -1
    }
    foreach k $members {
      foreach j $neighbours($k) {
        if {![info exists taken($j)]} {
          dict unset bucket($count($j)) $j
          incr count($j) -1
          dict set bucket($count($j)) $j 1
        }
      }
    }
    lappend clusters [list $polarity $spot [lmap k $members {lindex $pins $k}]]
  }
}

# =============================================================================
# Ties placed and connected
# =============================================================================

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Largest distance from a tie's output pin to the pins of MEMBERS
proc tie_farthest {tie members} {
  lassign [pin_centre [$tie findITerm [dict get $::tie_outputs [[$tie getMaster] getName]]]] tx ty
  set farthest 0
  foreach iterm $members {
    lassign [pin_centre $iterm] x y
    set farthest [expr {max($farthest, abs($x - $tx) + abs($y - $ty))}]
  }
  return $farthest
}

# Spot for the tie of MEMBERS: the point nearest to all their pins in
# Manhattan distance, the centre of their box turned by 45 degrees
proc members_spot {members} {
  set u {}
  set v {}
  foreach iterm $members {
    lassign [pin_centre $iterm] x y
    lappend u [expr {$x + $y}]
    lappend v [expr {$x - $y}]
  }
  set u [lsort -integer $u]
  set v [lsort -integer $v]
  set centre_u [expr {([lindex $u 0] + [lindex $u end]) / 2}]
  set centre_v [expr {([lindex $v 0] + [lindex $v end]) / 2}]
  tie_spot [expr {($centre_u + $centre_v) / 2}] [expr {($centre_u - $centre_v) / 2}]
}

# The tie's output pin at SPOT, for legalization to move
proc place_tie {tie spot} {
  lassign [dict get $::tie_pin_offset [[$tie getMaster] getName]] ox oy
  lassign $spot x y
  $tie setPlacementStatus PLACED
  $tie setOrient R0
  $tie setLocation [expr {$x - $ox}] [expr {$y - $oy}]
}

# A new tie of POLARITY with its own net, under the first free name. The
# net's name differs from the cell's, since a netlist may not give a wire
# and an instance one name.
proc new_tie {polarity} {
  set block [ord::get_db_block]
  while {[$block findInst tie_cluster_${polarity}_$::tie_index] ne "NULL" ||
         [$block findNet tie_cluster_${polarity}_$::tie_index] ne "NULL" ||
         [$block findNet tie_cluster_${polarity}_${::tie_index}_net] ne "NULL"} {
    incr ::tie_index
  }
  set name tie_cluster_${polarity}_$::tie_index
  set cell [dict get $::tie_cells $polarity]
  set tie  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  [$tie findITerm [dict get $::tie_outputs $cell]] connect $net
  incr ::tie_index
  incr ::tie_created
  list $tie $net
}

# Each cluster keeps the free tie that drove most of its loads, with its net
# and name, or takes a new one.
array unset former
array unset free
foreach load [concat $load_pins(high) $load_pins(low)] {
  set former([lindex $load 0]) [lindex $load 1]
}
foreach polarity {high low} {
  foreach inst $free_ties($polarity) {
    set free($inst) 1
  }
}
set ::tie_index   0
set ::tie_created 0
set placed {}
foreach cluster $clusters {
  lassign $cluster polarity spot members
  set votes [dict create]
  foreach iterm $members {
    if {[info exists free($former($iterm))]} {
      dict incr votes $former($iterm)
    }
  }
  set tie {}
  set best 0
  dict for {inst count_for} $votes {
    if {$count_for > $best} {
      set tie  $inst
      set best $count_for
    }
  }
  if {$tie ne {}} {
    unset free($tie)
    set net [[$tie findITerm [dict get $::tie_outputs [dict get $::tie_cells $polarity]]] getNet]
  } else {
    lassign [new_tie $polarity] tie net
  }
  place_tie $tie $spot
  foreach iterm $members {
    $iterm connect $net
  }
  lappend placed [list $tie $net $polarity $members]
}

# Ties left without loads
set removed 0
foreach inst [array names free] {
  set net [[$inst findITerm [dict get $::tie_outputs [[$inst getMaster] getName]]] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  incr removed
}
global_connect

# =============================================================================
# Legalization
# =============================================================================

# The wirelength improvement that follows legalization in the place stage
# moved free ties by 8 um at the median and up to 32 um in a trial on A0's
# placement, and took 47 clusters beyond the rule. So the ties are
# legalized here and held for the rest of the flow, and a cluster that
# legalization leaves beyond the rule is split in two and legalized again.
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement

set splits 0
for {set pass 0} {$pass < 3} {incr pass} {
  set kept  {}
  set moved [dict create]
  foreach record $placed {
    lassign $record tie net polarity members
    if {[llength $members] < 2 || [tie_farthest $tie $members] <= $distance} {
      lappend kept $record
      continue
    }
    set turned {}
    foreach iterm $members {
      lassign [pin_centre $iterm] x y
      lappend turned [list [expr {$x + $y}] [expr {$x - $y}] $iterm]
    }
    set by_u [lsort -integer -index 0 $turned]
    set by_v [lsort -integer -index 1 $turned]
    set sorted [expr {[lindex $by_u end 0] - [lindex $by_u 0 0] >= [lindex $by_v end 1] - [lindex $by_v 0 1] ? $by_u : $by_v}]
    set half   [expr {[llength $sorted] / 2}]
    set first  [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 2}]
    set second [lmap item [lrange $sorted $half end] {lindex $item 2}]
    lassign [new_tie $polarity] other other_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $other_net
    }
    place_tie $tie [members_spot $first]
    place_tie $other [members_spot $second]
    lappend kept [list $tie $net $polarity $first] [list $other $other_net $polarity $second]
    dict set moved $tie 1
    dict set moved $other 1
    incr splits
  }
  set placed $kept
  if {![dict size $moved]} {
    break
  }
  foreach record $placed {
    if {![dict exists $moved [lindex $record 0]]} {
      [lindex $record 0] setPlacementStatus FIRM
    }
  }
  global_connect
  detailed_placement
}
foreach record $placed {
  [lindex $record 0] setPlacementStatus FIRM
}

# =============================================================================
# Summary
# =============================================================================

set ties_after 0
set area_after 0.0
set largest_fanout   0
set largest_distance 0
set over 0
set table [list [format "%-40s %-40s %-5s %10s %10s %5s %9s" tie net kind x_um y_um loads dist_um]]
foreach record $placed {
  lassign $record tie net polarity members
  set farthest [tie_farthest $tie $members]
  set largest_fanout   [expr {max($largest_fanout, [llength $members])}]
  set largest_distance [expr {max($largest_distance, $farthest)}]
  if {$farthest > $distance} {
    incr over
  }
  set master [$tie getMaster]
  set area_after [expr {$area_after + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr ties_after
  lassign [pin_centre [$tie findITerm [dict get $::tie_outputs [$master getName]]]] tx ty
  lappend table [format "%-40s %-40s %-5s %10.3f %10.3f %5d %9.3f" [$tie getName] [$net getName] $polarity \
    [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] [llength $members] [expr {double($farthest) / $dbu}]]
}

set loads [expr {[llength $load_pins(high)] + [llength $load_pins(low)]}]
set summary [list \
  [format "tie clusters: rule %d loads within %.1f um, formed at %.1f um" $tie_fanout $tie_distance $tie_reach] \
  [format "tie clusters: %d ties before (%.0f um2), %d after (%.0f um2), %d new, %d removed, %d split after legalization" \
    $ties_before $area_before [expr {$ties_after + $macro_ties}] [expr {$area_after + $macro_area}] \
    $::tie_created $removed $splits] \
  [format "tie clusters: %d standard-cell loads in %d clusters (%d high, %d low, %d lockup latch clears), largest fanout %d" \
    $loads $ties_after [llength $load_pins(high)] [llength $load_pins(low)] $lockup_loads $largest_fanout] \
  [format "tie clusters: %d macro inputs left on their %d ties" $macro_loads $macro_ties] \
  [format "tie clusters: largest distance in a cluster %.3f um as legalized, %d clusters over %.1f um" \
    [expr {double($largest_distance) / $dbu}] $over $tie_distance] \
  [format "tie clusters: kept as they are: %d spare group ties, %d revision ties, %d held ties" \
    [dict get $held spare] [dict get $held revision] [dict get $held held]]]
set report [open $::env(REPORTS_DIR)/tie_clusters.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
puts $report ""
puts $report [join $table "\n"]
close $report
puts "tie clusters: $::env(REPORTS_DIR)/tie_clusters.rpt"
