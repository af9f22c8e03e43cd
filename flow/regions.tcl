# =============================================================================
# regions.tcl: unit placement regions from the data flow
# =============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]

# Each region holds its cells at this share of its area, and regions keep
# a channel between them for the tree's and the repairs' buffers, which
# join no group. The defaults fence every unit of the floorplan plan.
set fenced_units   {engine arbiter spine sample lane0 lane1 lane2 lane3 lane4 lane5 control ring writer}
set region_density 0.55
set channel        20.0
set keepout        40.0
if {[info exists ::env(BRUBRU_REGION_UNITS)]} {
  set fenced_units $::env(BRUBRU_REGION_UNITS)
}
if {[info exists ::env(BRUBRU_REGION_DENSITY)]} {
  set region_density $::env(BRUBRU_REGION_DENSITY)
}
if {[info exists ::env(BRUBRU_REGION_CHANNEL)]} {
  set channel $::env(BRUBRU_REGION_CHANNEL)
}

# =============================================================================
# Units by instance name
# =============================================================================

# Only registers and clock gates keep their module's path after synthesis.
# Unnamed logic joins the unit whose registers its output reaches alone.
set unit_patterns {
  lane0     {^u_core\.gen_lane\\?\[0\\?\]\.u_lane\.}
  lane1     {^u_core\.gen_lane\\?\[1\\?\]\.u_lane\.}
  lane2     {^u_core\.gen_lane\\?\[2\\?\]\.u_lane\.}
  lane3     {^u_core\.gen_lane\\?\[3\\?\]\.u_lane\.}
  lane4     {^u_core\.gen_lane\\?\[4\\?\]\.u_lane\.}
  lane5     {^u_core\.gen_lane\\?\[5\\?\]\.u_lane\.}
  engine    {^u_core\.u_loop_engine\.}
  arbiter   {^u_core\.u_dump_arbiter\.}
  spine     {^u_core\.u_sample_broadcast\.}
  sample    {^u_core\.(u_smp_fifo|u_pulse_detector)\.}
  control   {^u_core\.(u_reg_file|u_schedule)\.}
  ring      {^u_core\.u_ring_port\.}
  writer    {^u_core\.(u_meas_fifo|u_meas_output)\.}
}

proc is_anonymous {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isPad] && [string index [$inst getName] 0] eq "_"}
}

# Clock gates stay free, so that the gate hook can still gather the root
# gates at the lane-array center.
set unit_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern $name]} {
      dict set unit_of $inst $unit
      break
    }
  }
}
set named_units $unit_of

# =============================================================================
# Unnamed logic by fan-in cone
# =============================================================================

# Walk back from every named cell through unnamed cells. A cell reached from
# two units is shared and stays free, as does everything behind it.
set queue {}
dict for {inst unit} $named_units {
  lappend queue $inst $unit
}
while {[llength $queue]} {
  set next {}
  foreach {inst unit} $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![is_anonymous $source]} {
          continue
        }
        if {![dict exists $unit_of $source]} {
          dict set unit_of $source $unit
          lappend next $source $unit
        } elseif {[dict get $unit_of $source] ne $unit && [dict get $unit_of $source] ne "shared"} {
          dict set unit_of $source shared
          lappend next $source shared
        }
      }
    }
  }
  set queue $next
}

set unit_area [dict create]
set unit_cells [dict create]
dict for {inst unit} $unit_of {
  if {$unit eq "shared"} {
    continue
  }
  set master [$inst getMaster]
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
foreach {unit pattern} $unit_patterns {
  puts [format "regions: %-8s %6d cells %9.0f um2" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}

# =============================================================================
# Floorplan edges
# =============================================================================

proc macro_box {block unit} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "\\.${unit}\\." [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                   [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  error "regions: no macro under $unit"
}

lassign [macro_box $block u_loop_state0] loop_x0 - - loop_y1
lassign [macro_box $block u_loop_state1] - - loop_x1 -
lassign [macro_box $block u_sched_bank0] - sched0_y0 sched0_x1 -
lassign [macro_box $block u_sched_bank1] - sched1_y0 sched1_x1 -
lassign [macro_box $block u_meas_bank0] meas0_x0 meas0_y0 - -
lassign [macro_box $block u_meas_bank1] meas1_x0 meas1_y0 - -

# Logic keeps the macros' keep-outs, but regions need no channel toward them.
set west_x  [expr {$sched1_x1 + $keepout}]
set east_x  [expr {$meas0_x0 - $keepout}]
set north_y [expr {$sched0_y0 - $keepout}]

# The flow sources this file inside a procedure, so the helpers reach the
# caller's variables by upvar rather than global.
proc height_for {unit width} {
  upvar 1 unit_area unit_area region_density density
  expr {[dict get $unit_area $unit] / $density / $width}
}

proc width_for {unit height} {
  upvar 1 unit_area unit_area region_density density
  expr {[dict get $unit_area $unit] / $density / $height}
}

# =============================================================================
# Region boxes
# =============================================================================

# Loop engine right above the loop-state macros, over their full width
set boxes [dict create]
set engine_y0 [expr {$loop_y1 + $keepout}]
set engine_y1 [expr {$engine_y0 + [height_for engine [expr {$loop_x1 - $loop_x0}]]}]
dict set boxes engine [list $loop_x0 $engine_y0 $loop_x1 $engine_y1]

# Sample path on the west edge, centred on its pads; the lane array starts
# east of it.
set sample_x1 $west_x
set sample_h  [height_for sample [expr {$sample_x1 - $core_llx}]]
set middle_y  [expr {($core_lly + $core_ury) / 2}]
dict set boxes sample [list $core_llx [expr {$middle_y - $sample_h / 2}] $sample_x1 [expr {$middle_y + $sample_h / 2}]]
set array_x0 [expr {$sample_x1 + $channel}]
set array_x1 $east_x
set array_w  [expr {$array_x1 - $array_x0}]

# Dump arbiter between the engine and the lanes
set arbiter_y0 [expr {$engine_y1 + $channel}]
set arbiter_y1 [expr {$arbiter_y0 + [height_for arbiter $array_w]}]
dict set boxes arbiter [list $array_x0 $arbiter_y0 $array_x1 $arbiter_y1]

# Lanes in two rows of three on both sides of the broadcast spine
set lane_w [expr {($array_w - 2 * $channel) / 3}]
set lane_h 0.0
foreach lane {lane0 lane1 lane2 lane3 lane4 lane5} {
  set lane_h [expr {max($lane_h, [height_for $lane $lane_w])}]
}
set row0_y0  [expr {$arbiter_y1 + $channel}]
set spine_y0 [expr {$row0_y0 + $lane_h + $channel}]
set spine_y1 [expr {$spine_y0 + max(10.0, [height_for spine $array_w])}]
set row1_y0  [expr {$spine_y1 + $channel}]
foreach {lane column row_y} [list lane0 0 $row0_y0 lane1 1 $row0_y0 lane2 2 $row0_y0 \
                                  lane3 0 $row1_y0 lane4 1 $row1_y0 lane5 2 $row1_y0] {
  set x0 [expr {$array_x0 + $column * ($lane_w + $channel)}]
  dict set boxes $lane [list $x0 $row_y [expr {$x0 + $lane_w}] [expr {$row_y + $lane_h}]]
}
dict set boxes spine [list $array_x0 $spine_y0 $array_x1 $spine_y1]

# Sequencer and register file in the north-west corner, writer and output in
# the north-east corner, both in the band above the lanes
set corner_y0 [expr {$row1_y0 + $lane_h + $channel}]
set corner_h  [expr {$north_y - $corner_y0}]
dict set boxes control [list $west_x $corner_y0 [expr {$west_x + [width_for control $corner_h]}] $north_y]
dict set boxes writer  [list [expr {$east_x - [width_for writer $corner_h]}] $corner_y0 $east_x $north_y]
if {"control" in $fenced_units && "writer" in $fenced_units &&
    [lindex [dict get $boxes control] 2] + $channel > [lindex [dict get $boxes writer] 0]} {
  error "regions: no room between the north-west and north-east corners"
}

# Ring port between the north macros, against the pads
set ring_x0 [expr {$sched0_x1 + $keepout}]
set ring_x1 [expr {$meas1_x0 - $keepout}]
dict set boxes ring [list $ring_x0 [expr {$core_ury - [height_for ring [expr {$ring_x1 - $ring_x0}]]}] $ring_x1 $core_ury]

# =============================================================================
# Regions and groups
# =============================================================================

# Inclusive regions let the legalizer put free cells and new buffers inside
# them, but the global placer still keeps every other cell out (GPL-0301).
set region_type INCLUSIVE
foreach unit $fenced_units {
  set box [dict get $boxes $unit]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block region_$unit]
  $region setRegionType $region_type
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region group_$unit]
  set members 0
  dict for {inst owner} $unit_of {
    if {$owner eq $unit} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "regions: %-8s %5d cells in (%.1f %.1f) (%.1f %.1f), %.2f full" $unit $members $x0 $y0 $x1 $y1 \
    [expr {[dict get $unit_area $unit] / (($x1 - $x0) * ($y1 - $y0))}]]
}
