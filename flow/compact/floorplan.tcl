# =============================================================================
# floorplan.tcl: outline of the compact die from the synthesized netlist
# =============================================================================

source [file join [file dirname [info script]] .. scan_cells.tcl]
source [file join [file dirname [info script]] arrangement.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Switches of revision B0 (flow/b0/b0.mk), off unless set: ties counted in
# clusters of BRUBRU_TIE_FANOUT loads, the layout's growth from the count as
# BRUBRU_LAYOUT_GROWTH, a share of the cells, and BRUBRU_UTILIZATION.
proc b0_setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set tie_fanout    [b0_setting BRUBRU_TIE_FANOUT 0]
set layout_growth [b0_setting BRUBRU_LAYOUT_GROWTH 0.0]

# Cell area as placed, counted as for release 1.0: every flop at its scan
# twin's size, and one tie cell for each further load of a tie net (for B0,
# one for each further cluster of loads).
set cell_area  0.0
set macro_area 0.0
set tie_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[string match PAD* $type]} {
    continue
  }
  if {[dict exists $::scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $::scan_twin [$master getName]]]
  }
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$tie_fanout > 0} {
          # A macro's input keeps a tie of its own beside the pin.
          set macro_loads 0
          foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
              incr macro_loads
            }
          }
          set cell_loads [expr {$loads - $macro_loads}]
          set extra [expr {max(0, $macro_loads + ($cell_loads + $tie_fanout - 1) / $tie_fanout - 1)}]
        } else {
          set extra [expr {max(0, $loads - 1)}]
        }
        set tie_area [expr {$tie_area + $extra * [master_area $master]}]
      }
    }
  }
}
set cell_area [expr {$cell_area + $tie_area}]

# What the layout adds to the count (clock tree, repair and hold cells), as
# measured on a trial of the same settings; 0 for the released dies
set growth_area [expr {$layout_growth * $cell_area}]
set cell_area   [expr {$cell_area + $growth_area}]

# The spare groups are placed after the grid, one in each tile of the grid,
# and count as cells.
source [file join [file dirname [info script]] spare_groups.tcl]
set spare_area 0.0
foreach cells $group_rows {
  foreach cell $cells {
    set spare_area [expr {$spare_area + [master_area [$db findMaster sg13g2_$cell]]}]
  }
}
set spare_area [expr {$spare_area * $grid_columns * $grid_rows}]
set cell_area  [expr {$cell_area + $spare_area}]

# Core side: cells and macros fill 70% of a square core, rounded to whole
# rows of 3.78 um.
set utilization [b0_setting BRUBRU_UTILIZATION 0.70]
set row_height  3.78
set core_side [expr {round(sqrt(($cell_area + $macro_area) / $utilization) / $row_height) * $row_height}]

# A revision laid out in the die of another takes its core side
set given_side [b0_setting BRUBRU_COMPACT_CORE_SIDE 0]
if {$given_side > 0} {
  puts [format "floorplan: core side %.2f um given, %.2f um by the rule" $given_side $core_side]
  set core_side $given_side
}

# The arrangement must fit: the north row of a schedule and a measurement
# bank with room for the ring port between them, and the side column of the
# loop-state stack: on the east edge under the measurement pair, at least a
# keep-out apart, or on the west edge under the schedule pair with the sample
# capture between.
set north_row [expr {416.64 + 784.48 + $::arrangement(north_gap_min)}]
set stack [expr {2 * 136.97 + $::arrangement(loop_channel)}]
if {$::arrangement(loop_corner) eq "se"} {
  set side_column [expr {$stack + $::arrangement(keepout) + 784.48 + $::arrangement(corner_gap) + 118.78}]
} else {
  set side_column [expr {$stack + 2 * $::arrangement(keepout) + $::arrangement(capture_span) \
    + 416.64 + $::arrangement(corner_gap) + 118.78}]
}
foreach {name length} [list "north macro row" $north_row "side column of the loop-state stack" $side_column] {
  if {$core_side < $length} {
    error [format "floorplan: core side %.2f um is shorter than the %s (%.2f um)" $core_side $name $length]
  }
}

# Die side: the same margin as release 1.0 (pad ring 320 um, core ring 30 um,
# clearance 10 um, on the 30.24 um grid of sites and rows), rounded up to a
# whole micron so that the pad fillers close each side.
set pad_ring   320
set core_ring  30
set clearance  10
set cell_grid  30.24
set margin     [expr {ceil(($pad_ring + $core_ring + $clearance) / $cell_grid) * $cell_grid}]
set die_side   [expr {int(ceil($core_side + 2 * $margin))}]

set ::env(DIE_AREA)  "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]"

puts [format "floorplan: cells %.0f um2 (tie cells %.0f um2, spare groups %.0f um2 of it), macros %.0f um2" \
  $cell_area $tie_area $spare_area $macro_area]
if {$tie_fanout > 0 || $layout_growth > 0} {
  puts [format "floorplan: ties in clusters of %d loads, layout growth %.1f%% (%.0f um2 of the cells)" \
    $tie_fanout [expr {100 * $layout_growth}] $growth_area]
}
puts [format "floorplan: core side %.2f um at %.0f%%, die side %d um, die area %d um2" \
  $core_side [expr {100 * $utilization}] $die_side [expr {$die_side * $die_side}]]
puts [format "floorplan: utilization at this side %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_side / $core_side}]]
