# =============================================================================
# spares.tcl: spare cell groups and revision ties, fixed before placement
# =============================================================================

source [file join [file dirname [info script]] .. scan_cells.tcl]
source [file join [file dirname [info script]] .. scan_trace.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# =============================================================================
# Settings
# =============================================================================

# Group contents and the grid of tiles, as the outline counts them
source [file join [file dirname [info script]] spare_groups.tcl]

# The register file's read-data gates that the revision ties feed land
# about here (um) in a trial placement of A0, so the ties go to the nearest
# free sites.
set revision_target {728 1328}
set revision_pairs  4

# =============================================================================
# Rows and obstacles
# =============================================================================

# The flow sources this script inside a procedure, so what the procedures
# below share is global.
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Row segments by their y, as {xmin xmax orientation}
set ::row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Every blockage, soft channels included, and every placed instance
set ::obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_orient {x y width} {
  if {![dict exists $::row_segments $y]} {
    return ""
  }
  foreach segment [dict get $::row_segments $y] {
    lassign $segment xmin xmax orient
    if {$xmin <= $x && $x + $width <= $xmax} {
      return $orient
    }
  }
  return ""
}

proc free_spot {x y width rows} {
  for {set row 0} {$row < $rows} {incr row} {
    if {[row_orient $x [expr {$y + $row * $::row_height}] $width] eq ""} {
      return 0
    }
  }
  set x1 [expr {$x + $width}]
  set y1 [expr {$y + $rows * $::row_height}]
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Lower-left corner of the free spot for a block of WIDTH by ROWS whose
# centre lies in AREA and nearest to the point TARGET, or {} if none
proc find_spot {width rows area target} {
  lassign $area ax0 ay0 ax1 ay1
  lassign $target tx ty
  set core [[ord::get_db_block] getCoreArea]
  set height [expr {$rows * $::row_height}]
  set candidates {}
  set first_row [expr {max(0, int(ceil(($ay0 - $height / 2.0 - [$core yMin]) / double($::row_height))))}]
  set first_site [expr {max(0, int(ceil(($ax0 - $width / 2.0 - [$core xMin]) / double($::site_width))))}]
  for {set row $first_row} {1} {incr row} {
    set y [expr {[$core yMin] + $row * $::row_height}]
    if {$y + $height / 2.0 >= $ay1 || $y + $height > [$core yMax]} {
      break
    }
    for {set site $first_site} {1} {incr site} {
      set x [expr {[$core xMin] + $site * $::site_width}]
      if {$x + $width / 2.0 >= $ax1 || $x + $width > [$core xMax]} {
        break
      }
      set dx [expr {$x + $width / 2.0 - $tx}]
      set dy [expr {$y + $height / 2.0 - $ty}]
      lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $x $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {[free_spot $x $y $width $rows]} {
      lappend ::obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      return [list $x $y]
    }
  }
  return {}
}

proc place_fixed {inst x y} {
  $inst setOrient [row_orient $x $y [[$inst getMaster] getWidth]]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Revision ties
# =============================================================================

# The revision ties are held from the start of the stage (revision_ties.tcl).
# Each pair takes a row, tie-high west of tie-low, abutted, and the four rows
# are stacked.
set pairs [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^u_core\.u_reg_file\..*metal} [$inst getName]] && $cell in {sg13g2_tiehi sg13g2_tielo}} {
    dict set pairs [file rootname [$inst getName]] $cell $inst
  }
}
if {[dict size $pairs] != $revision_pairs} {
  error "spares: [dict size $pairs] revision tie pairs, not $revision_pairs"
}
set pair_width 0
dict for {name pair} $pairs {
  if {[dict size $pair] != 2} {
    error "spares: revision pair $name lacks a tie-high or tie-low cell"
  }
  set pair_width [expr {max($pair_width, [[[dict get $pair sg13g2_tiehi] getMaster] getWidth] \
    + [[[dict get $pair sg13g2_tielo] getMaster] getWidth])}]
}
lassign [lmap value $revision_target {expr {round($value * $dbu)}}] target_x target_y
set reach [expr {100 * $dbu}]
set spot [find_spot $pair_width $revision_pairs [list [expr {$target_x - $reach}] [expr {$target_y - $reach}] \
  [expr {$target_x + $reach}] [expr {$target_y + $reach}]] [list $target_x $target_y]]
if {$spot eq {}} {
  error "spares: no room for the revision ties"
}
lassign $spot x y
foreach name [lsort [dict keys $pairs]] {
  set high [dict get $pairs $name sg13g2_tiehi]
  set low  [dict get $pairs $name sg13g2_tielo]
  place_fixed $high $x $y
  place_fixed $low [expr {$x + [[$high getMaster] getWidth]}] $y
  puts [format "spares: revision ties %s at (%.2f, %.2f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set y [expr {$y + $::row_height}]
}

# =============================================================================
# Groups
# =============================================================================

set group_width 0
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster sg13g2_$cell] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [llength $group_rows]

set ::scan_enable [lindex [pad_core_net $block scan_en p2c] 1]
set ::group_rows $group_rows
set tile_width  [expr {([$core xMax] - [$core xMin]) / double($grid_columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set group 0
set centres {}
set ::held {}
set ::tie_nets {}

# One group with its lower-left corner at X0 Y0 (database units)
proc make_group {x0 y0 prefix} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set low_net  [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  lappend ::tie_nets $low_net $high_net
  set count [dict create]
  set y $y0
  foreach cells $::group_rows {
    set x $x0
    foreach cell $cells {
      set index [expr {[dict exists $count $cell] ? [dict get $count $cell] : 0}]
      dict set count $cell [expr {$index + 1}]
      set master [$db findMaster sg13g2_$cell]
      set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$index]
      place_fixed $inst $x $y
      incr x [$master getWidth]

      # Ties drive the group's nets. A flop has its data low, its reset
      # high and SCD on its own Q until the stitching. Logic inputs go low
      # and outputs stay open; diodes stay open.
      switch -glob $cell {
        tielo { [$inst findITerm L_LO] connect $low_net }
        tiehi { [$inst findITerm L_HI] connect $high_net }
        antennanp {}
        sdfrbp_* {
          set q_net [odb::dbNet_create $block ${prefix}_${cell}_${index}_q]
          [$inst findITerm D] connect $low_net
          [$inst findITerm RESET_B] connect $high_net
          [$inst findITerm SCE] connect $::scan_enable
          [$inst findITerm Q] connect $q_net
          [$inst findITerm SCD] connect $q_net
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
              $iterm connect $low_net
            }
          }
        }
      }
      if {![string match sdfrbp_* $cell]} {
        lappend ::held $inst
      }
    }
    set y [expr {$y + $::row_height}]
  }
}

for {set tile_row 0} {$tile_row < $grid_rows} {incr tile_row} {
  for {set tile_column 0} {$tile_column < $grid_columns} {incr tile_column} {
    set area [list [expr {[$core xMin] + $tile_column * $tile_width}] [expr {[$core yMin] + $tile_row * $tile_height}] \
      [expr {[$core xMin] + ($tile_column + 1) * $tile_width}] [expr {[$core yMin] + ($tile_row + 1) * $tile_height}]]
    set centre [list [expr {([lindex $area 0] + [lindex $area 2]) / 2.0}] [expr {([lindex $area 1] + [lindex $area 3]) / 2.0}]]
    set spot [find_spot $group_width $group_height $area $centre]
    if {$spot eq {}} {
      puts "spares: tile $tile_column,$tile_row has no room for a group"
      continue
    }
    lassign $spot x0 y0
    set prefix [format "spare_g%02d" $group]
    make_group $x0 $y0 $prefix
    lappend centres [list [expr {$x0 + $group_width / 2.0}] [expr {$y0 + $group_height * $::row_height / 2.0}]]
    puts [format "spares: %s at (%.2f, %.2f) um in tile %d,%d" $prefix \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $tile_column $tile_row]
    incr group
  }
}

# Revision B0 (BRUBRU_SPARE_REACH, in um; off unless set): while a sampled
# standard-cell site lies farther than the reach from every group's centre,
# a further group goes to the free spot nearest that site, within the reach,
# a soft channel included. Sites are sampled every 2.4 um along every other
# row, outside macros and hard blockages, as the distance check counts them.
if {[info exists ::env(BRUBRU_SPARE_REACH)] && $::env(BRUBRU_SPARE_REACH) ne ""} {
  set reach [expr {$::env(BRUBRU_SPARE_REACH) * $dbu}]
  set solid {}
  set soft {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
      lappend solid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend solid [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend solid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set samples {}
  set step [expr {5 * $::site_width}]
  set row_ys [lsort -integer [dict keys $::row_segments]]
  foreach y [lrange $row_ys 0 end] {
    if {[lsearch -exact -integer -sorted $row_ys $y] % 2} {
      continue
    }
    set cy [expr {$y + $::row_height / 2.0}]
    foreach segment [dict get $::row_segments $y] {
      lassign $segment xmin xmax
      for {set x [expr {$xmin + $::site_width / 2.0}]} {$x < $xmax} {set x [expr {$x + $step}]} {
        set inside 0
        foreach box $solid {
          lassign $box bx0 by0 bx1 by1
          if {$x > $bx0 && $x < $bx1 && $cy > $by0 && $cy < $by1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend samples $x $cy
        }
      }
    }
  }
  while {1} {
    set worst 0.0
    foreach {x y} $samples {
      set near 1e18
      foreach centre $centres {
        set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$d < $near} {
          set near $d
        }
      }
      if {$near > $worst} {
        set worst $near
        set far [list $x $y]
      }
    }
    puts [format "spares: farthest sampled site %.1f um from a group, at (%.2f, %.2f) um" [expr {$worst / $dbu}] \
      [expr {[lindex $far 0] / $dbu}] [expr {[lindex $far 1] / $dbu}]]
    if {$worst <= $reach} {
      break
    }
    lassign $far fx fy
    set span $reach
    set placed_obstacles $::obstacles
    set ::obstacles [lmap box $::obstacles {expr {$box in $soft ? [continue] : $box}}]
    set spot [find_spot $group_width $group_height \
      [list [expr {$fx - $span}] [expr {$fy - $span}] [expr {$fx + $span}] [expr {$fy + $span}]] $far]
    set added [lrange $::obstacles end end]
    set ::obstacles $placed_obstacles
    if {$spot ne {}} {
      lappend ::obstacles {*}$added
    }
    if {$spot eq {}} {
      error "spares: no room for a group within [expr {$span / $dbu}] um of the farthest site"
    }
    lassign $spot x0 y0
    set prefix [format "spare_g%02d" $group]
    make_group $x0 $y0 $prefix
    lappend centres [list [expr {$x0 + $group_width / 2.0}] [expr {$y0 + $group_height * $::row_height / 2.0}]]
    puts [format "spares: %s at (%.2f, %.2f) um, for the farthest site" $prefix \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    incr group
  }
}
if {$group == 0} {
  error "spares: no group placed"
}

# The flops are held only after the clock tree stage (cts.tcl), since the
# scan_en tree, the stitching, the tree and hold repair still connect them.
foreach inst $::held {
  $inst setDoNotTouch 1
}
foreach net $::tie_nets {
  $net setDoNotTouch 1
}
global_connect

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d groups of %d cells, %.0f um2, tiles of %.2f x %.2f um" $group \
  [llength [join $group_rows]] $area [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]
