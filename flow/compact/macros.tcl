# =============================================================================
# macros.tcl: SRAM placement, keep-outs and channels of the compact die
# =============================================================================

source [file join [file dirname [info script]] arrangement.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set keepout    $::arrangement(keepout)
set corner_gap $::arrangement(corner_gap)
set channel    $::arrangement(loop_channel)
set site       0.48

# The one macro of this cell whose path holds this unit name
proc find_macro {block cell unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [regexp "(^|\[./\])${unit}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $cell under $unit"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# A coordinate on the 10 nm grid, so that every origin is on the 5 nm grid
proc grid {value} {
  expr {round($value * 100.0) / 100.0}
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [grid $x] [grid $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Macros by instance name
# =============================================================================

set loop_state0 [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist u_loop_state0]
set loop_state1 [find_macro $block RM_IHPSG13_2P_256x32_c2_bm_bist u_loop_state1]
set sched_bank0 [find_macro $block RM_IHPSG13_1P_256x32_c2_bm_bist u_sched_bank0]
set sched_bank1 [find_macro $block RM_IHPSG13_1P_256x32_c2_bm_bist u_sched_bank1]
set meas_bank0  [find_macro $block RM_IHPSG13_1P_256x64_c2_bm_bist u_meas_bank0]
set meas_bank1  [find_macro $block RM_IHPSG13_1P_256x64_c2_bm_bist u_meas_bank1]

# The signal pins of all three macros lie on their lower edge (R0). MX turns
# them north, R90 east and R270 west.

# Loop state: a facing stack in the south-east corner (south-west in a trial), flush
# with the south and side edges. Bank 0 lies on the edge with its pins north,
# bank 1 above it with its pins south, and the loop engine takes the channel
# between the two pin rows and the ground beside its open end.
lassign [macro_size $loop_state0] loop_width loop_height
if {$::arrangement(loop_corner) eq "sw"} {
  set loop_x $core_llx
} else {
  set loop_x [expr {$core_urx - $loop_width}]
}
place_at $loop_state0 $loop_x $core_lly MX
place_at $loop_state1 $loop_x [expr {$core_lly + $loop_height + $channel}] R0

# Schedule banks in the north-west corner: bank 0 along the north edge with
# pins south, bank 1 below it on the west edge with pins east
lassign [macro_size $sched_bank0] sched_width sched_height
set sched0_y [expr {$core_ury - $sched_height}]
set sched1_y [expr {$sched0_y - $corner_gap - $sched_width}]
place_at $sched_bank0 $core_llx $sched0_y R0
place_at $sched_bank1 $core_llx $sched1_y R90

# Measurement banks in the north-east corner: bank 1 along the north edge
# with pins south, bank 0 below it on the east edge with pins west
lassign [macro_size $meas_bank1] meas_width meas_height
set meas1_x [expr {$core_urx - $meas_width}]
set meas1_y [expr {$core_ury - $meas_height}]
set meas0_x [expr {$core_urx - $meas_height}]
set meas0_y [expr {$meas1_y - $corner_gap - $meas_width}]
place_at $meas_bank1 $meas1_x $meas1_y R0
place_at $meas_bank0 $meas0_x $meas0_y R270

# =============================================================================
# Keep-outs and channels
# =============================================================================

proc bbox_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Parts of box a outside box b
proc subtract {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set parts {}
  if {$by0 > $ay0} { lappend parts [list $ax0 $ay0 $ax1 $by0] }
  if {$by1 < $ay1} { lappend parts [list $ax0 $by1 $ax1 $ay1] }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} { lappend parts [list $ax0 $y0 $bx0 $y1] }
  if {$bx1 < $ax1} { lappend parts [list $bx1 $y0 $ax1 $y1] }
  return $parts
}

# The corner gaps take only buffers; so does the loop-state channel where
# the arrangement leaves the engine beside the stack instead.
lassign [bbox_um $loop_state0] l0x0 l0y0 l0x1 l0y1
lassign [bbox_um $loop_state1] l1x0 l1y0 l1x1 l1y1
lassign [bbox_um $sched_bank0] s0x0 s0y0 s0x1 s0y1
lassign [bbox_um $sched_bank1] s1x0 s1y0 s1x1 s1y1
lassign [bbox_um $meas_bank0]  m0x0 m0y0 m0x1 m0y1
lassign [bbox_um $meas_bank1]  m1x0 m1y0 m1x1 m1y1
set channels [list \
  [list $core_llx $s1y1 $s1x1 $s0y0] \
  [list $m0x0 $m0y1 $core_urx $m1y0]]
if {$::arrangement(channel_soft)} {
  lappend channels [list $l0x0 $l0y1 $l0x1 $l1y0]
}
foreach channel $channels {
  create_blockage -region $channel -soft
}

# Every macro keeps the keep-out free toward the logic. A strip narrower
# than two keep-outs between a macro and the core edge is blocked whole.
set keepouts 0
foreach inst [list $loop_state0 $loop_state1 $sched_bank0 $sched_bank1 $meas_bank0 $meas_bank1] {
  lassign [bbox_um $inst] x0 y0 x1 y1
  set hx0 [expr {$x0 - $keepout < $core_llx + $keepout ? $core_llx : $x0 - $keepout}]
  set hy0 [expr {$y0 - $keepout < $core_lly + $keepout ? $core_lly : $y0 - $keepout}]
  set hx1 [expr {$x1 + $keepout > $core_urx - $keepout ? $core_urx : $x1 + $keepout}]
  set hy1 [expr {$y1 + $keepout > $core_ury - $keepout ? $core_ury : $y1 + $keepout}]
  set pieces [list [list $hx0 $hy0 $hx1 $hy1]]
  foreach hole [concat [list [list $x0 $y0 $x1 $y1]] $channels] {
    set remaining {}
    foreach piece $pieces {
      lappend remaining {*}[subtract $piece $hole]
    }
    set pieces $remaining
  }
  foreach piece $pieces {
    create_blockage -region $piece
    incr keepouts
  }
}

# Free core area and the cells' share of it
set free [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach inst [list $loop_state0 $loop_state1 $sched_bank0 $sched_bank1 $meas_bank0 $meas_bank1] {
  lassign [macro_size $inst] width height
  set free [expr {$free - $width * $height}]
}
set cells 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set master [$inst getMaster]
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "macros: 6 placed (%s), %d channel blockages, %d keep-out blockages" \
  [array get ::arrangement] [llength $channels] $keepouts]
puts [format "macros: %.0f um2 free of macros and blockages, cells %.0f um2 (%.1f%%)" \
  $free $cells [expr {100.0 * $cells / $free}]]
