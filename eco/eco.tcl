# =============================================================================
# eco.tcl: BIST diagnosis patched into the release 1.0 layout
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]
set stop_after [expr {[info exists ::env(ECO_STOP_AFTER)] ? $::env(ECO_STOP_AFTER) : "fill"}]

proc count_cells {block} {
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  return $cells
}

proc is_power {net} {
  return [expr {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"}]
}

# Signal pins on a net other than the driver and antenna diodes
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getInst] getMaster] ne "NULL" &&
        [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

puts "ECO start: [count_cells $block] cells without fillers"

proc report_timing_state {stage} {
  estimate_parasitics -global_routing
  puts "ECO timing $stage: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

# =============================================================================
# Fillers out, every start cell locked
# =============================================================================

# New cells need free sites, so the fillers go and come back after routing.
remove_fillers

set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# The router keeps the old guides and reroutes only the nets marked below.
global_route -start_incremental
report_timing_state start

# =============================================================================
# Patch: new nets and cells, moved data pins
# =============================================================================

set touched [dict create]

foreach entry $eco_nets {
  lassign $entry name type
  if {[$block findNet $name] ne "NULL"} {
    error "ECO net $name exists already"
  }
  [odb::dbNet_create $block $name] setSigType $type
}

foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  if {[odb::dbInst_create $block $master $name] eq "NULL"} {
    error "ECO cell $name not created"
  }
}

# Old data nets of the changed registers, where the sweep starts
set released {}
foreach connection $eco_reconnections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released [$old getName]
    dict set touched [$old getName] $old
  }
  set net [$block findNet $net_name]
  $iterm connect $net
  dict set touched $net_name $net
}

foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "ECO connection $inst_name/$pin to $net_name: missing instance or net"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
}

global_connect

# =============================================================================
# Sweep: gates that drive nothing any more
# =============================================================================

set removed_cells 0
set removed_nets  0
set removed_start {}
set pending $released
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [is_power $net] || [net_loads $net] > 0} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      if {[dict exists $start_status [$inst getName]]} {
        lappend removed_start [$inst getName]
        dict unset start_status [$inst getName]
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(s?dfrbp|dllrq|slgcp|IOPad)|^RM_IHPSG13|^bondpad} $master]} {
      continue
    }
    set drives_other 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net &&
          [net_loads [$iterm getNet]] > 0} {
        set drives_other 1
      }
    }
    if {$drives_other} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![is_power $input] && ![$iterm isOutputSignal]} {
        lappend pending [$input getName]
        dict set touched [$input getName] $input
      }
    }
    if {[dict exists $start_status [$driver getName]]} {
      lappend removed_start [$driver getName]
      dict unset start_status [$driver getName]
    }
    odb::dbInst_destroy $driver
    incr removed_cells
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "ECO sweep: $removed_cells cells and $removed_nets nets removed"

# The start cells that the sweep removed, for the sign-off's frozen table
set removed_file [open $::env(RESULTS_DIR)/eco_removed_cells.txt w]
puts $removed_file [join [lsort $removed_start] "\n"]
close $removed_file

# =============================================================================
# Placement: new cells next to the logic they connect
# =============================================================================

# Each new cell starts at the mean of the centres of its nets' placed pins,
# large nets left out, and the legalizer then moves only the new cells to
# free sites.
set new_cells {}
foreach cell $eco_cells {
  lappend new_cells [$block findInst [lindex $cell 0]]
}

proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set eco_beside_names {}
foreach pair $eco_beside {
  lappend eco_beside_names [lindex $pair 0]
}

# A new flop that shares a clock leaf with a register of release 1.0 starts
# on that register, so that the leaf's wire stays short.
set placed [dict create]
foreach pair $eco_beside {
  lassign $pair name neighbour
  set inst [$block findInst $name]
  set box [[$block findInst $neighbour] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  dict set placed $name 1
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]] && [lsearch -exact $eco_beside_names [$inst getName]] >= 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [is_power $net] || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $start_status [$peer getName]] || [dict exists $placed [$peer getName]]} {
          lassign [pin_centre $peer] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "ECO cell [$inst getName] has no placed neighbour"
  }
  $inst setPlacementStatus PLACED
}

detailed_placement
check_placement -verbose

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![is_power $net]} {
      dict set touched [$net getName] $net
    }
  }
}

puts "ECO cells: [count_cells $block] cells without fillers, [llength $new_cells] added"

# =============================================================================
# Repair: new cells and the nets that they touch
# =============================================================================

# Every other cell and net is held, so that the repairs resize and buffer
# only what the patch brought.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
set cells_before [count_cells $block]
repair_design
detailed_placement
puts "ECO repair_design: [expr {[count_cells $block] - $cells_before}] cells added"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![is_power $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
}

write_db $::env(RESULTS_DIR)/6_1_eco_place.odb
if {$stop_after eq "place"} {
  exit
}

# =============================================================================
# Routing: only the nets whose pins changed
# =============================================================================

set rerouted 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO routing: $rerouted nets to route"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
report_timing_state global_route

# The patch's cones replace old ones that carried hold buffers, and its new
# clock leaves load their parents, so hold is repaired with buffers alone.
# Start cells keep their size; any net may take a buffer.
global_route -start_incremental
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
estimate_parasitics -global_routing
set cells_before [count_cells $block]
repair_timing -hold -hold_margin 0.05
detailed_placement
puts "ECO hold repair: [expr {[count_cells $block] - $cells_before}] cells added"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_hold.rpt
report_timing_state hold_repair
write_db $::env(RESULTS_DIR)/6_2_eco_grt.odb
if {$stop_after eq "global_route"} {
  exit
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULTS_DIR)/6_3_eco_route.odb

# =============================================================================
# Antennas, fillers, supplies
# =============================================================================

# A rerouted net can break the antenna rule again, so diodes go in and the
# router runs once more while any violation is left.
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect

# Start cells back to their own status
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "ECO end: [count_cells $block] cells without fillers"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
