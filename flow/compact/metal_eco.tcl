# =============================================================================
# metal_eco.tcl: a logic change made on spare cells, metal only
# =============================================================================

# ECO_CHANGE names the change (sources, gates, moves, drivers). ECO_STAGE is
# "place" for a placed database (connections only, no routing) or "route".
# ECO_LEAF_SLEW is the revision's clock leaf guard in ns.
source [file join [file dirname [file normalize [info script]]] leaf_guard.tcl]
if {[catch {leaf_guard_limit} leaf_limit]} {
  puts "ECO FAIL: $leaf_limit"
  exit 1
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_CHANGE)

set block [ord::get_db_block]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "route"}]
set spare_pattern {^spare_g([0-9]+)_}

proc fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $inst_name"
  }
  return $iterm
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_supply {net} {
  return [expr {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# =============================================================================
# Spares by group and cell
# =============================================================================

set spares [dict create]
set group_points [dict create]
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] -> group]} {
    continue
  }
  set group [scan $group %d]
  dict lappend spares [[$inst getMaster] getName] $inst
  dict lappend group_points $group [inst_centre $inst]
}
if {[dict size $spares] == 0} {
  fail "no spare cells in the start database"
}
set group_centre [dict create]
dict for {group points} $group_points {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set group_centre $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
puts "ECO spares: [dict size $group_centre] groups"

# A logic spare is free while no output pin has a net; a spare flop while
# its data pin sits on a tie net.
proc spare_free {inst} {
  if {[dict exists $::used [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_supply $net]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D"} {
      set driver [net_driver $net]
      return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
    }
    if {[$iterm isOutputSignal] && $pin ne "Q"} {
      return 0
    }
  }
  return 1
}

proc group_of {inst} {
  regexp $::spare_pattern [$inst getName] -> group
  return [scan $group %d]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / 1000.0}]
}

# =============================================================================
# Sources: nets of the start layout that the change reads
# =============================================================================

set nets [dict create]
set trees [dict create]
foreach source $change_sources {
  lassign $source name kind inst_name pin
  set net [[find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    fail "source $name: $inst_name/$pin has no net"
  }
  switch $kind {
    pin {
      dict set nets $name $net
    }
    tree {
      # Every net of the buffer tree below the root, so that a new load
      # takes the nearest branch
      set branches [list $net]
      set pending [list $net]
      while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend branches [$out getNet]
              lappend pending [$out getNet]
            }
          }
        }
      }
      dict set trees $name $branches
      puts "ECO source $name: buffer tree of [llength $branches] nets from [$net getName]"
    }
    default {
      fail "source $name: unknown kind $kind"
    }
  }
}

proc tree_branch {name point} {
  set best "NULL"
  set best_distance 1e12
  foreach net [dict get $::trees $name] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set length [distance [inst_centre [$driver getInst]] $point]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  return $best
}

# =============================================================================
# Gates: each on the free spare of its cell in the group nearest its pins
# =============================================================================

global_route -start_incremental

set used [dict create]
set touched [dict create]
set gate_inst [dict create]
set gate_point [dict create]
set cell_map {}

proc touch {net} {
  if {$net ne "NULL" && ![is_supply $net]} {
    dict set ::touched [$net getName] 1
  }
}

proc point_of_source {name} {
  if {[dict exists $::gate_point $name]} {
    return [dict get $::gate_point $name]
  }
  if {[dict exists $::nets $name] && [dict get $::nets $name] ne "pending"} {
    set driver [net_driver [dict get $::nets $name]]
    if {$driver ne "NULL"} {
      return [inst_centre [$driver getInst]]
    }
  }
  return {}
}

# Output nets of the gates first, so that any gate can read any other
foreach gate $change_gates {
  lassign $gate name cell inputs output
  lassign $output pin net_name
  if {[dict exists $nets $net_name]} {
    fail "gate $name: net $net_name defined twice"
  }
  dict set nets $net_name "pending"
}

# Targets: the mean of the start cells that a gate reads and feeds, then
# of the gates placed before it
set loads [dict create]
foreach move $change_moves {
  lassign $move inst_name pin source
  dict lappend loads $source [inst_centre [find_inst $inst_name]]
}

foreach gate $change_gates {
  lassign $gate name cell inputs output
  set master "sg13g2_$cell"
  set points {}
  foreach {pin source} $inputs {
    if {[dict exists $trees $source]} {
      continue
    }
    set point [point_of_source $source]
    if {$point ne {}} {
      lappend points $point
    }
  }
  set net_name [lindex $output 1]
  if {[dict exists $loads $net_name]} {
    lappend points {*}[dict get $loads $net_name]
  }
  if {[llength $points] == 0} {
    fail "gate $name has no placed pin to aim at"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set target [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]

  if {![dict exists $spares $master]} {
    fail "gate $name: no spare $master"
  }
  set order {}
  dict for {group centre} $group_centre {
    lappend order [list $group [distance $centre $target]]
  }
  set chosen "NULL"
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry group group_distance
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $spares $master]] {
      if {[group_of $inst] == $group && [spare_free $inst]} {
        set chosen $inst
        break
      }
    }
    if {$chosen ne "NULL"} {
      break
    }
  }
  if {$chosen eq "NULL"} {
    fail "gate $name: every spare $master is taken"
  }
  dict set used [$chosen getName] 1
  dict set gate_inst $name $chosen
  dict set gate_point $net_name [inst_centre $chosen]
  lappend cell_map [list $name $master [$chosen getName] $group [format %.1f $group_distance]]
}

# =============================================================================
# Connections
# =============================================================================

foreach inst [dict values $gate_inst] {
  $inst setDoNotTouch 0
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

# Output nets: a spare flop keeps its scan net, a logic spare gets a new net
foreach gate $change_gates {
  lassign $gate name cell inputs output
  lassign $output pin net_name
  set inst [dict get $gate_inst $name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_$net_name"]
    $net setSigType SIGNAL
    $iterm connect $net
  }
  touch $net
  dict set nets $net_name $net
}

foreach gate $change_gates {
  lassign $gate name cell inputs output
  set inst [dict get $gate_inst $name]
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "gate $name: no pin $pin"
    }
    if {[dict exists $trees $source]} {
      set net [tree_branch $source [inst_centre $inst]]
    } else {
      set net [dict get $nets $source]
    }
    reconnect $iterm $net
  }
}

foreach move $change_moves {
  lassign $move inst_name pin source
  set iterm [find_iterm $inst_name $pin]
  [find_inst $inst_name] setDoNotTouch 0
  if {[dict exists $trees $source]} {
    set net [tree_branch $source [inst_centre [find_inst $inst_name]]]
  } else {
    set net [dict get $nets $source]
  }
  reconnect $iterm $net
}

# A net that takes another driver: the two drivers trade nets, so the old
# one keeps an open net as the new one had
foreach change $change_drivers {
  lassign $change source inst_name pin
  set net [dict get $nets $source]
  set old [net_driver $net]
  set new [find_iterm $inst_name $pin]
  set spare_net [$new getNet]
  $net setDoNotTouch 0
  [find_inst $inst_name] setDoNotTouch 0
  if {$old ne "NULL"} {
    [$old getInst] setDoNotTouch 0
    $old disconnect
  }
  reconnect $new $net
  if {$old ne "NULL" && $spare_net ne "NULL"} {
    $old connect $spare_net
    touch $spare_net
  }
}

foreach inst [dict values $gate_inst] {
  $inst setDoNotTouch 1
}

foreach entry $cell_map {
  puts [format "ECO map %-16s %-18s %-28s group %3d %8s um" {*}$entry]
}
puts "ECO: [llength $cell_map] spares taken, [llength $change_moves] pins moved, [llength $change_drivers] drivers changed"

if {$stage eq "place"} {
  write_db $::env(RESULTS_DIR)/6_1_eco.odb
  exit
}

# =============================================================================
# Routing of the touched nets only
# =============================================================================

set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "ECO nets to route: [llength $rerouted]"
foreach name $rerouted {
  puts "ECO net $name"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# =============================================================================
# Clock leaves and their sinks before detailed routing
# =============================================================================

estimate_parasitics -global_routing
foreach leaf $change_leaves {
  set net [dict get $nets $leaf]
  set worst_slew [leaf_slew $net]
  set worst_hold 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
      set hold [get_property [get_pins "[$inst getName]/D"] slack_min]
      if {$hold ne "INF" && $hold ne ""} {
        set worst_hold [expr {min($worst_hold, $hold)}]
      }
    }
  }
  puts [format "ECO leaf %s (%s): %d sinks, slew %.3f ns, worst hold %.3f ns" $leaf [$net getName] \
    [expr {[llength [$net getITerms]] - 1}] $worst_slew $worst_hold]
  if {$worst_slew > $leaf_limit} {
    fail "leaf $leaf slew [format %.3f $worst_slew] ns is over [format %.3f $leaf_limit] ns"
  }
  if {$worst_hold < 0.0} {
    fail "leaf $leaf has a sink with hold slack [format %.3f $worst_hold] ns"
  }
}
puts [format "ECO timing at global route: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# =============================================================================
# Antennas: a spare diode, never a new cell
# =============================================================================

set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "ECO antenna violations: $violations"
if {$violations > 0} {
  fail "antenna violations after the change (see eco_antennas.log)"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
