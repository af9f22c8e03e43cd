# =============================================================================
# clock_tree_power.tcl: clock tree power by the sinks each buffer reaches
# =============================================================================

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design brubru
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
read_spef $::env(POWER_SPEF)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

array set scene_keys {}
set scene [sta::parse_scene scene_keys]

proc power_mw {inst} {
  return [expr {[lindex [sta::instance_power $inst $::scene] 3] * 1e3}]
}

proc is_tree {name} {
  return [expr {[string match clkbuf* $name] || [string match clkload* $name]}]
}

# Sinks of a tree buffer: the first cells below it that are not tree buffers
set reached [dict create]
proc sinks {inst} {
  global reached
  set name [get_full_name $inst]
  if {[dict exists $reached $name]} {
    return [dict get $reached $name]
  }
  set result {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[is_tree [get_full_name $cell]]} {
        lappend result {*}[sinks $cell]
      } else {
        lappend result [get_full_name $cell]
      }
    }
  }
  set result [lsort -unique $result]
  dict set reached $name $result
  return $result
}

# =============================================================================
# Tree buffers: all, toggling, and those that reach the bypass gates
# =============================================================================

set total 0.0
set count 0
set toggling 0
set toggling_mw 0.0
set bypass_only 0.0
set bypass_only_count 0
set shared 0.0
set shared_count 0
foreach inst [get_cells clk*] {
  if {![is_tree [get_full_name $inst]]} {
    continue
  }
  set power [power_mw $inst]
  set total [expr {$total + $power}]
  incr count
  if {$power > 0.001} {
    incr toggling
    set toggling_mw [expr {$toggling_mw + $power}]
  }
  set bypass 0
  set other 0
  foreach sink [sinks $inst] {
    if {[string match *_bypass.u_gate* $sink]} {
      incr bypass
    } else {
      incr other
    }
  }
  if {$bypass > 0 && $other == 0} {
    set bypass_only [expr {$bypass_only + $power}]
    incr bypass_only_count
  } elseif {$bypass > 0} {
    set shared [expr {$shared + $power}]
    incr shared_count
  }
}

set gates 0.0
set registers 0.0
foreach inst [get_cells -quiet *_bypass.*] {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {[string match *lgcp* $master]} {
    set gates [expr {$gates + [power_mw $inst]}]
  } elseif {[string match *df* $master]} {
    set registers [expr {$registers + [power_mw $inst]}]
  }
}

puts [format "CLOCK TREE %d buffers, %.3f mW; %d toggling (over 1 uW), %.3f mW" $count $total $toggling $toggling_mw]
puts [format "CLOCK TREE reaching bypass gates only: %d buffers, %.3f mW; shared with other sinks: %d buffers, %.3f mW" \
  $bypass_only_count $bypass_only $shared_count $shared]
puts [format "BYPASS clock gates %.4f mW, bypass registers %.4f mW" $gates $registers]
