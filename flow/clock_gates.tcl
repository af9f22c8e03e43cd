# =============================================================================
# clock_gates.tcl: root clock gates grouped at the lane-array center
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A root gate takes core_clk straight from the pad and gates a large share of
# the registers, either directly or through further gates. The smaller gates
# of the register file and the sample path stay beside their registers.
set root_gate_sinks 256
set gate_master     sg13g2_slgcp_1

# =============================================================================
# Clock net behind the pad
# =============================================================================

set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL"} {
  error "clock_gates: no port core_clk"
}
set clock_net ""
foreach iterm [[$clock_port getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set clock_net [[$pad findITerm p2c] getNet]
  }
}
if {$clock_net eq "" || $clock_net eq "NULL"} {
  error "clock_gates: no net behind the core_clk pad"
}

# Clock pins below a gate, through any further gates
proc gated_sinks {gate master} {
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $master} {
      incr count [gated_sinks $inst $master]
    } else {
      incr count
    }
  }
  return $count
}

# =============================================================================
# Root gates
# =============================================================================

set root_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $gate_master || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set sinks [gated_sinks $inst $gate_master]
  if {$sinks >= $root_gate_sinks} {
    lappend root_gates $inst
    puts "clock_gates: root gate [$inst getName] with $sinks clock pins"
  }
}
if {![llength $root_gates]} {
  error "clock_gates: no root gate on core_clk"
}

# =============================================================================
# Lane-array center
# =============================================================================

# The center is the mean location of the lanes' registers, so that it
# follows the placement rather than the floorplan's intent.
set sum_x 0.0
set sum_y 0.0
set lane_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.gen_lane\\?\[[0-9]+\\?\]\.u_lane\.} [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] getName] eq $gate_master} {
    continue
  }
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr lane_registers
}
if {!$lane_registers} {
  error "clock_gates: no lane registers found"
}
set center_x [expr {$sum_x / $lane_registers}]
set center_y [expr {$sum_y / $lane_registers}]
puts [format "clock_gates: lane-array center at (%.1f, %.1f) um from %d registers" \
  [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] $lane_registers]

# =============================================================================
# Cluster
# =============================================================================

# Two rows, side by side, centerd on the lane array. Legalization then
# settles them on free sites nearby.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width      [[[lindex $root_gates 0] getMaster] getWidth]
set per_row    [expr {([llength $root_gates] + 1) / 2}]
set index 0
foreach gate $root_gates {
  set column [expr {$index % $per_row}]
  set row    [expr {$index / $per_row}]
  set x [expr {round($center_x + ($column - $per_row / 2.0) * $width)}]
  set y [expr {round($center_y + ($row - 1) * $row_height)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr index
}

detailed_placement
check_placement

foreach gate $root_gates {
  set location [$gate getLocation]
  puts [format "clock_gates: %s at (%.1f, %.1f) um" [$gate getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
