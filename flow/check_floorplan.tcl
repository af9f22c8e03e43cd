# =============================================================================
# check_floorplan.tcl: floorplan, pad ring, supplies, layers and scan chains
# =============================================================================

# CHECK_DB is the database, CHECK_STAGE floorplan, global (after global
# placement) or placed, CHECK_CONFIG the flow settings (a list of files, a
# later one overriding an earlier one), CHECK_TARGET the floorplan target of
# the die; CHECK_EDIT, if given, is sourced on the database first.
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_cells.tcl]
source [file join $flow_dir scan_trace.tcl]

if {![info exists ::env(CHECK_TARGET)] || ![file readable $::env(CHECK_TARGET)]} {
  puts "FAIL no floorplan target (CHECK_TARGET)"
  puts "CHECK FAIL: 1"
  exit 1
}
source $::env(CHECK_TARGET)
foreach key {utilization tolerance keepout spacing hard_blockages soft_blockages macros facing
             min_layers max_layer chains chain_spread} {
  if {![info exists target($key)]} {
    puts "FAIL floorplan target $::env(CHECK_TARGET) sets no $key"
    puts "CHECK FAIL: 1"
    exit 1
  }
}
puts "info floorplan target $::env(CHECK_TARGET)"

read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}

lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set row_height 3.78
set keepout    $target(keepout)
set spacing    $target(spacing)

# =============================================================================
# Core size and utilization
# =============================================================================

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {abs($core_width - $core_height) > $row_height} {
  fail [format "core is %.2f x %.2f um, not square within a row" $core_width $core_height]
} else {
  pass [format "core %.2f x %.2f um" $core_width $core_height]
}

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]] || [string match bondpad* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_width / $core_height}]
if {$stage eq "floorplan"} {
  if {abs($utilization - $target(utilization)) > $target(tolerance)} {
    fail [format "utilization at floorplan %.2f%%, target %.0f%% within %.0f point" \
      $utilization $target(utilization) $target(tolerance)]
  } else {
    pass [format "utilization at floorplan %.2f%%" $utilization]
  }
} else {
  puts [format "info utilization after placement %.2f%% (not held to the floorplan target)" $utilization]
}

# =============================================================================
# Macros
# =============================================================================

# unit, cell, orientation, side of the signal pins, core edges it is flush
# with, from the target
set plan $target(macros)

set macro_boxes {}
foreach {unit cell orient side edges} $plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[cell_of $inst] eq $cell && [regexp "(^|\[./\])${unit}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$unit: [llength $found] instances of $cell"
    continue
  }
  set inst [lindex $found 0]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  dict set macro_boxes $unit $box

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$unit: placement status [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    fail "$unit: outside the core"
  }
  lassign [$inst getLocation] location_x location_y
  if {$location_x % 5 || $location_y % 5} {
    fail "$unit: origin off the 5 nm grid"
  }
  if {[$inst getOrient] ne $orient} {
    fail "$unit: orientation [$inst getOrient], planned $orient"
  }

  # Side of the signal pins, from their placed shapes
  set pins_x0 1e9; set pins_y0 1e9; set pins_x1 -1e9; set pins_y1 -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set pins_x0 [expr {min($pins_x0, $px0)}]
    set pins_y0 [expr {min($pins_y0, $py0)}]
    set pins_x1 [expr {max($pins_x1, $px1)}]
    set pins_y1 [expr {max($pins_y1, $py1)}]
  }
  set pin_side [dict create \
    north [expr {$pins_y0 > $y1 - 1.0}] south [expr {$pins_y1 < $y0 + 1.0}] \
    east  [expr {$pins_x0 > $x1 - 1.0}] west  [expr {$pins_x1 < $x0 + 1.0}]]
  if {![dict get $pin_side $side]} {
    fail "$unit: signal pins not on its $side side"
  }

  foreach edge $edges {
    set gap [dict get [dict create south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}] \
                                   west  [expr {$x0 - $core_x0}] east  [expr {$core_x1 - $x1}]] $edge]
    if {abs($gap) > 0.01} {
      fail [format "%s: %.3f um from the %s core edge, planned flush" $unit $gap $edge]
    }
  }
  pass "$unit: [$inst getName] $orient, pins $side, flush [join $edges { and }]"
}

# Macros keep their spacing from each other
set units [dict keys $macro_boxes]
foreach a $units {
  foreach b $units {
    if {[string compare $a $b] >= 0} {
      continue
    }
    lassign [dict get $macro_boxes $a] ax0 ay0 ax1 ay1
    set grown [list [expr {$ax0 - $spacing + 0.01}] [expr {$ay0 - $spacing + 0.01}] \
                    [expr {$ax1 + $spacing - 0.01}] [expr {$ay1 + $spacing - 0.01}]]
    if {[overlaps $grown [dict get $macro_boxes $b]]} {
      fail "$a and $b closer than $spacing um"
    }
  }
}

# Facing pin rows keep their channel: the gap between the two boxes along
# the axis on which they face each other
foreach {a b least} $target(facing) {
  if {![dict exists $macro_boxes $a] || ![dict exists $macro_boxes $b]} {
    fail "facing pair $a and $b: a macro is missing"
    continue
  }
  lassign [dict get $macro_boxes $a] ax0 ay0 ax1 ay1
  lassign [dict get $macro_boxes $b] bx0 by0 bx1 by1
  set gap [expr {max($by0 - $ay1, $ay0 - $by1, $bx0 - $ax1, $ax0 - $bx1)}]
  if {$gap < $least - 0.01} {
    fail [format "channel between %s and %s is %.2f um, planned at least %.2f um" $a $b $gap $least]
  } else {
    pass [format "channel between %s and %s %.2f um" $a $b $gap]
  }
}

# Keep-outs: hard blockages around every macro, soft ones in the channels.
# Once placed, no cell lies within the keep-out of a macro outside a soft channel.
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[$blockage isSoft]} {
    lappend soft $box
  } else {
    lappend hard $box
  }
}
if {[llength $soft] < $target(soft_blockages) || [llength $hard] < $target(hard_blockages)} {
  fail "[llength $hard] hard and [llength $soft] soft blockages, expected at least $target(hard_blockages) and $target(soft_blockages)"
} else {
  pass "[llength $hard] keep-out and [llength $soft] channel blockages"
}
if {$stage ne "placed"} {
  puts "info keep-outs judged on blockages only: cells are not legalized before detailed placement"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [box_um [$inst getBBox]]
    set in_channel 0
    foreach channel $soft {
      if {[overlaps $box $channel]} {
        set in_channel 1
      }
    }
    if {$in_channel} {
      continue
    }
    dict for {unit macro} $macro_boxes {
      lassign $macro mx0 my0 mx1 my1
      if {[overlaps $box [list [expr {$mx0 - $keepout}] [expr {$my0 - $keepout}] \
                               [expr {$mx1 + $keepout}] [expr {$my1 + $keepout}]]]} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] within $keepout um of $unit"
        }
      }
    }
  }
  if {$intruders > 5} {
    fail "$intruders cells in all within the keep-outs"
  } elseif {$intruders == 0} {
    pass "no cell within $keepout um of a macro"
  }
}

# =============================================================================
# Pad ring
# =============================================================================

# The planned order of each side, as ports or supply pad names
set sides {
  west  {iovss_west smp_q[0] smp_q[1] smp_q[2] smp_q[3] smp_i[0] vss_west vdd_west
         smp_i[1] smp_i[2] smp_i[3] smp_rst_n smp_clk iovdd_west}
  east  {iovss_east meas_data[0] meas_data[1] meas_data[2] meas_data[3] meas_data[4] vss_east vdd_east
         meas_data[5] meas_data[6] meas_data[7] meas_valid meas_clk iovdd_east}
  north {iovdd_north ring_clk ring_rst_n vdd_north0 vss_north0 ring_frame ring_sdi ring_sdo irq
         vdd_north1 vss_north1 rst_n tp_in iovss_north}
  south {iovdd_south test_mode scan_en scan_in[3] scan_in[2] scan_in[1] scan_in[0] vdd_south core_clk
         vss_south scan_out[3] scan_out[2] scan_out[1] scan_out[0] bist_en bist_done bist_fail iovss_south}
}

# Name each pad cell by its port or its supply suffix, and find its side
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set ring_cells {north {} south {} east {} west {}}
set pad_count 0
set bond_count 0
foreach inst [$block getInsts] {
  set cell [cell_of $inst]
  if {[string match bondpad* $cell]} {
    incr bond_count
    continue
  }
  if {![string match PAD* [[$inst getMaster] getType]] || $cell eq "sg13g2_Corner"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set distances [dict create west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
                             south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set position [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  if {[string match sg13g2_IOPad* $cell]} {
    incr pad_count
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [llength [[$pad_pin getNet] getBTerms]] == 1} {
      set name [[lindex [[$pad_pin getNet] getBTerms] 0] getName]
    } else {
      regexp {u_pad_(.*)$} [$inst getName] -> name
    }
    dict lappend ring_cells $side [list $position $name $cell]
  } else {
    dict lappend ring_cells $side [list $position filler $cell]
  }
}
if {$pad_count != 60} {
  fail "$pad_count pad cells, planned 60"
} else {
  pass "60 pad cells"
}
if {$bond_count != $pad_count} {
  fail "$bond_count bond pads for $pad_count pads"
}

foreach {side planned} $sides {
  set ordered [lsort -real -index 0 [dict get $ring_cells $side]]
  set names [lmap item $ordered {lindex $item 1}]
  set pads [lsearch -all -inline -not -exact $names filler]
  if {[list {*}$pads] ne [list {*}$planned]} {
    fail "$side side order: $pads"
  } else {
    pass "$side side: [llength $pads] pads in the planned order"
  }
  # Every supply pad has a filler on both sides
  for {set index 0} {$index < [llength $ordered]} {incr index} {
    set cell [lindex $ordered $index 2]
    if {![string match {sg13g2_IOPad*[Vv][dDsS][dDsS]} $cell]} {
      continue
    }
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$neighbour >= 0 && $neighbour < [llength $ordered] && [lindex $ordered $neighbour 1] ne "filler"} {
        fail "$side side: [lindex $ordered $index 1] abuts [lindex $ordered $neighbour 1]"
      }
    }
  }
}

# =============================================================================
# Supplies
# =============================================================================

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set expected [expr {[string match io* $pin] ? ($type eq "POWER" ? "IOVDD" : "IOVSS") : ($type eq "POWER" ? "VDD" : "VSS")}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      if {$open_pins <= 5} {
        fail "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], expected $expected"
      }
    }
  }
}
if {$open_pins == 0} {
  pass "every supply pin on its net"
} elseif {$open_pins > 5} {
  fail "$open_pins supply pins in all off their nets"
}
foreach net {VDD VSS} {
  # Before legalization the cells are off their rows, so only the grid itself
  # is judged.
  set options [expr {$stage in {floorplan global} ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net {*}$options -dont_require_terminals} message]} {
    fail "grid of $net: $message"
  } else {
    pass "grid of $net connected"
  }
}

# =============================================================================
# Routing layers
# =============================================================================

set settings ""
foreach file $::env(CHECK_CONFIG) {
  append settings [read [open $file]] "\n"
}
foreach {variable expected} [list MIN_ROUTING_LAYER $target(min_layers) MAX_ROUTING_LAYER $target(max_layer)] {
  # The last setting of the variable counts, as make reads the files.
  unset -nocomplain value
  foreach {match found} [regexp -all -inline -line "^export $variable\\s*=\\s*(\\S+)" $settings] {
    set value $found
  }
  if {![info exists value] || $value ni $expected} {
    fail "$variable is [expr {[info exists value] ? $value : {unset}}], expected [join $expected { or }]"
  } else {
    pass "$variable $value"
  }
}
set tech [[ord::get_db] getTech]
set top [$block getMaxRoutingLayer]
if {$top > 0 && [[$tech findRoutingLayer $top] getName] ne $target(max_layer)} {
  fail "signal routing reaches [[$tech findRoutingLayer $top] getName]"
}

# =============================================================================
# Scan chains
# =============================================================================

set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[dict exists $::scan_twin [cell_of $inst]]} {
    incr plain
  } elseif {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {$plain > 0} {
  fail "$plain flops not swapped to scan flops"
} else {
  pass "$scan_flops scan flops, none left plain"
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { continue }
    set iterm
  }
}

# Loads of a net behind any buffers and inverters that repair put in, and the
# most loads that one net of that tree has
proc tree_loads {net} {
  set found {}
  set widest 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads [loads_of $net]
    set widest [expr {max($widest, [llength $loads])}]
    foreach load $loads {
      set inst [$load getInst]
      switch -glob [cell_of $inst] {
        sg13g2_buf_* { lappend pending [[$inst findITerm X] getNet] }
        sg13g2_inv_* { lappend pending [[$inst findITerm Y] getNet] }
        default      { lappend found $load }
      }
    }
  }
  list $found $widest
}

if {$stage ne "floorplan"} {
  set lengths {}
  set seen [dict create]
  for {set chain 0} {$chain < $target(chains)} {incr chain} {
    lassign [pad_core_net $block "scan_in\[$chain\]" p2c] in_pin net
    set length 0
    set tail {}
    set previous_domain {}
    set latched 0
    set ended 0
    while {!$ended} {
      set next {}
      foreach load [lindex [tree_loads $net] 0] {
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SCD"} {
          lappend next [list flop $inst]
        } elseif {[string match sg13g2_dllrq* [cell_of $inst]] && $pin eq "D"} {
          lappend next [list latch $inst]
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
          lappend next [list gate $inst]
        } elseif {[is_pad $inst] && $pin eq "c2p"} {
          set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
          if {[string match scan_out* $port]} {
            lappend next [list out $port]
          }
        }
      }
      if {[llength $next] != 1} {
        fail "chain $chain breaks or forks after $length flops, at [$net getName] ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind item
      switch $kind {
        flop {
          if {[dict exists $seen $item]} {
            fail "chain $chain passes [$item getName] twice"
            break
          }
          dict set seen $item 1
          set domain [join [clock_roots [[$item findITerm CLK] getNet]] +]
          if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
            fail "chain $chain changes clock domain at [$item getName] without a lockup latch"
          }
          set previous_domain $domain
          set latched 0
          set tail $item
          incr length
          set net [[$item findITerm Q] getNet]
        }
        latch {
          set latched 1
          set net [[$item findITerm Q] getNet]
        }
        gate {
          set net [[$item findITerm X] getNet]
        }
        out {
          if {$item ne "scan_out\[$chain\]"} {
            fail "chain $chain ends at $item"
          }
          set ended 1
        }
      }
    }
    lappend lengths $length
    if {$tail ne ""} {
      set source [data_source [[$tail findITerm D] getNet]]
      set clear  [data_source [[$tail findITerm RESET_B] getNet]]
      if {($source ne "" && [is_pad $source]) || ($clear ne "" && [is_pad $clear]) ||
          ($source ne "" && [is_scan_flop $source] &&
           [clock_roots [[$source findITerm CLK] getNet]] ne [clock_roots [[$tail findITerm CLK] getNet]])} {
        fail "chain $chain ends on a synchronizer's first stage [$tail getName]"
      }
    }
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {[dict size $seen] != $scan_flops} {
    fail "chains hold [dict size $seen] of $scan_flops scan flops"
  } elseif {$longest - $shortest > $target(chain_spread)} {
    fail "chain lengths $lengths differ by more than $target(chain_spread) flop"
  } else {
    pass "$target(chains) chains of [join $lengths {, }] flops"
  }
}

if {$stage eq "placed"} {
  lassign [pad_core_net $block scan_en p2c] enable_pin enable_net
  lassign [tree_loads $enable_net] enable_loads widest
  if {$widest > 8} {
    fail "scan_en tree has a net with $widest loads"
  } else {
    pass "scan_en buffered, at most $widest loads a net"
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
