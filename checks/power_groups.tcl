# =============================================================================
# power_groups.tcl: power by unit and kind of cell
# =============================================================================

# Units by instance name. Synthesis flattened the design, so only registers,
# clock gates and macros carry a unit's name.
set units {
  lanes       {u_core.gen_lane*}
  engine      {u_core.u_loop_engine* u_core.u_dump_arbiter* u_core.u_loop_state*}
  output      {u_core.u_meas_*}
  ring        {u_core.u_ring_port* u_core.u_reg_file*}
  samples     {u_core.u_smp_* u_core.u_pulse_detector* u_core.u_sample_broadcast*}
  sequencer   {u_core.u_schedule* u_core.u_sched_bank*}
  timebase    {u_core.u_timebase*}
  bist        {u_core.u_mem_bist*}
  resets      {u_core.u_*_reset* u_core.u_*_clock_mux*}
}
set clock_buffer_patterns {clkbuf* clkload*}

proc unit_of_name {name} {
  foreach {unit patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

# =============================================================================
# Kinds
# =============================================================================

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

set kind_of [dict create]
set unit_of [dict create]
set sta_inst [dict create]
set unlabelled {}
foreach inst [get_cells *] {
  set name   [get_full_name $inst]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  dict set sta_inst $name $inst
  if {[string match sg13g2_IOPad* $master]} {
    dict set kind_of $name pad
    dict set unit_of $name pads
  } elseif {[string match RM_* $master]} {
    dict set kind_of $name sram
  } elseif {[dict exists $registers $name]} {
    dict set kind_of $name register
  } elseif {[string match sg13g2_*lgcp_* $master] || [string match *clock_mux* $name]} {
    dict set kind_of $name clock
  } else {
    set clock_buffer 0
    foreach pattern $clock_buffer_patterns {
      if {[string match $pattern $name]} {
        set clock_buffer 1
      }
    }
    if {$clock_buffer} {
      dict set kind_of $name clock
      dict set unit_of $name "clock tree"
      continue
    }
    dict set kind_of $name logic
  }
  if {![dict exists $unit_of $name]} {
    set unit [unit_of_name $name]
    if {$unit ne ""} {
      dict set unit_of $name $unit
    }
  }
}

# =============================================================================
# Logic to units
# =============================================================================

# Unnamed logic goes to the unit of the nearest labelled cell that it feeds,
# found breadth first backward from every labelled cell.
set queue {}
foreach name [dict keys $unit_of] {
  if {[dict get $kind_of $name] ne "pad"} {
    lappend queue $name
  }
}
set block [ord::get_db_block]
while {[llength $queue] > 0} {
  set next {}
  foreach name $queue {
    set unit [dict get $unit_of $name]
    set db_inst [sta::sta_to_db_inst [dict get $sta_inst $name]]
    foreach iterm [$db_inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
          continue
        }
        set source [[$driver getInst] getName]
        if {[dict exists $kind_of $source] && [dict get $kind_of $source] eq "logic" &&
            ![dict exists $unit_of $source]} {
          dict set unit_of $source $unit
          lappend next $source
        }
      }
    }
  }
  set queue $next
}

# =============================================================================
# Sums
# =============================================================================

set rows [concat [dict keys $units] {{clock tree} other pads}]
set kinds {register clock logic sram pad}
foreach row $rows {
  set cells($row) 0
  foreach kind $kinds {
    set sum($row,$kind) 0.0
  }
}
dict for {name inst} $sta_inst {
  set unit other
  if {[dict exists $unit_of $name]} {
    set unit [dict get $unit_of $name]
  }
  set kind [dict get $kind_of $name]
  incr cells($unit)
  set sum($unit,$kind) [expr {$sum($unit,$kind) + [lindex [sta::instance_power $inst $scene] 3] * 1e3}]
}

set line [string repeat - 96]
puts "\nPower by group (mW), activity of $::env(POWER_VCD)"
puts $line
puts [format "%-12s %7s %11s %11s %11s %11s %11s %11s" Group Cells Registers "Clock tree" Logic SRAM Pads Total]
puts $line
set grand 0.0
foreach row $rows {
  set total 0.0
  foreach kind $kinds {
    set total [expr {$total + $sum($row,$kind)}]
  }
  set grand [expr {$grand + $total}]
  puts [format "%-12s %7d %11.3f %11.3f %11.3f %11.3f %11.3f %11.3f" $row $cells($row) $sum($row,register) \
          $sum($row,clock) $sum($row,logic) $sum($row,sram) $sum($row,pad) $total]
}
puts $line
puts [format "%-12s %7d %71.3f" "sum" [dict size $sta_inst] $grand]
puts [format "%-12s %79.3f" "design" [expr {[lindex $design 3] * 1e3}]]
