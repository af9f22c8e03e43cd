# =============================================================================
# floorplan.tcl: die and core size from the synthesized netlist
# =============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Cell area as placed: every flop is counted at its scan twin's size, since
# the scan swap follows right after this step.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[string match PAD* $type]} {
    continue
  }
  if {[dict exists $::scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $::scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The flow gives every tied pin a tie cell of its own (flops without a reset
# have their clear tied high), so each further load of a tie net counts one
# more tie cell.
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      set extra [expr {[llength [$net getITerms]] - 2}]
      set tie_area [expr {$tie_area + max(0, $extra) * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
set cell_area [expr {$cell_area + $tie_area}]

# Core side: standard cells and macros fill 52% of a square core, rounded to
# whole rows of 3.78 um. A frozen side (BRUBRU_CORE_SIDE) replaces the
# derived one.
set utilization 0.52
set row_height  3.78
set derived_side [expr {round(sqrt(($cell_area + $macro_area) / $utilization) / $row_height) * $row_height}]
if {[info exists ::env(BRUBRU_CORE_SIDE)] && $::env(BRUBRU_CORE_SIDE) ne ""} {
  set core_side [expr {round($::env(BRUBRU_CORE_SIDE) / $row_height) * $row_height}]
} else {
  set core_side $derived_side
}

# The loop-state row on the south edge (two macros, 40 um apart) must fit.
set south_row [expr {2 * 702.83 + 40}]
if {$core_side < $south_row} {
  error [format "floorplan: core side %.2f um is shorter than the south macro row (%.2f um)" $core_side $south_row]
}

# Die side: per edge the pad ring (bond pad and seal ring offset 140 um, pad
# cell 180 um), the core ring (offset 5 um, two 10 um rings 5 um apart) and
# at least 10 um of clearance to the pads. The core corner sits on the common
# grid of sites and rows (30.24 um), and the die side is a whole number of
# microns so that the pad fillers close each side.
set pad_ring   320
set core_ring  30
set clearance  10
set cell_grid  30.24
set margin     [expr {ceil(($pad_ring + $core_ring + $clearance) / $cell_grid) * $cell_grid}]
set die_side   [expr {int(ceil($core_side + 2 * $margin))}]

set ::env(DIE_AREA)  "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]"

puts [format "floorplan: cells %.0f um2 (tie cells %.0f um2 of it), macros %.0f um2" $cell_area $tie_area $macro_area]
puts [format "floorplan: core side %.2f um (derived %.2f um at %.0f%%), die side %d um" \
  $core_side $derived_side [expr {100 * $utilization}] $die_side]
puts [format "floorplan: utilization at this side %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_side / $core_side}]]
