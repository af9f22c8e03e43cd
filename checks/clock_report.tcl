# =============================================================================
# clock_report.tcl: core_clk insertion, skew and hold buffer area
# =============================================================================

# CLOCK_LIBS are the Liberty files of one corner (CLOCK_CORNER), CLOCK_DB the
# database, CLOCK_SPEF its parasitics and CLOCK_SDC the layout constraints.
# CLOCK_SPEF set to "placement" estimates the wires from placement instead,
# for the database after the tree. CLOCK_EDIT, if given, is sourced on the
# database first.
foreach variable {CLOCK_CORNER CLOCK_LIBS CLOCK_DB CLOCK_SPEF CLOCK_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL $variable is not set"
    puts "CLOCK FAIL"
    exit 1
  }
}
set estimated [expr {$::env(CLOCK_SPEF) eq "placement"}]
set inputs [concat $::env(CLOCK_LIBS) $::env(CLOCK_DB) $::env(CLOCK_SDC)]
if {!$estimated} {
  lappend inputs $::env(CLOCK_SPEF)
} elseif {[info exists ::env(PLATFORM_DIR)]} {
  lappend inputs $::env(PLATFORM_DIR)/setRC.tcl
} else {
  puts "FAIL PLATFORM_DIR is not set"
  puts "CLOCK FAIL"
  exit 1
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    puts "CLOCK FAIL"
    exit 1
  }
}

set corner         $::env(CLOCK_CORNER)
set max_insertion  [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 3.5}]
set max_skew       [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]
set max_hold_share [expr {[info exists ::env(CLOCK_MAX_HOLD_SHARE)] ? $::env(CLOCK_MAX_HOLD_SHARE) : 8.0}]

foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$estimated} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# =============================================================================
# Clock pins of core_clk
# =============================================================================

# Every register and macro clock pin that core_clk reaches. A pin that
# another clock reaches too would mix their arrivals, so it fails the check.
set pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [clock_names $pin]
  if {"core_clk" ni $clocks} {
    continue
  }
  if {[llength $clocks] > 1} {
    fail "[get_full_name $pin] is reached by [join $clocks {, }]"
    continue
  }
  lappend pins $pin
}
if {![llength $pins]} {
  fail "no clock pin of core_clk"
  puts "CLOCK FAIL"
  exit 1
}

# =============================================================================
# Insertion delay and skew
# =============================================================================

# Arrivals are those of the rising edge in the late analysis, counted from
# the core_clk port, so the board driver and the pad cell are included.
proc unit_of {name} {
  if {[regexp {^u_core\.gen_lane\[([0-9]+)\]\.} $name -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^u_core\.(u_[a-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return "top"
}

set arrivals {}
set by_unit  [dict create]
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "[get_full_name $pin] has no arrival"
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
  dict lappend by_unit [unit_of [get_full_name $pin]] $arrival
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest   [lindex $arrivals end]
set total 0.0
foreach item $arrivals {
  set total [expr {$total + [lindex $item 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts [format "Clock pins of core_clk at the %s corner: %d" $corner [llength $arrivals]]
if {$estimated} {
  puts "Wires estimated from placement. The net from the port to the pad is not estimated, so the board driver is timed without its wire load."
}
puts ""
puts [format "%-20s %6s %8s %8s %8s" Unit Pins Min Max Mean]
foreach unit [lsort -dictionary [dict keys $by_unit]] {
  set values [lsort -real [dict get $by_unit $unit]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "%-20s %6d %8.3f %8.3f %8.3f" $unit [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}
puts ""
puts [format "Earliest  %.3f ns  %s" {*}$earliest]
puts [format "Latest    %.3f ns  %s" {*}$latest]
puts [format "Insertion min %.3f  max %.3f  mean %.3f ns (limit %.3f)" \
  [lindex $earliest 0] [lindex $latest 0] $mean $max_insertion]
puts [format "Skew      %.3f ns (limit %.3f)" $skew $max_skew]

if {[lindex $latest 0] > $max_insertion} {
  fail [format "insertion %.3f ns over %.3f at %s" [lindex $latest 0] $max_insertion [lindex $latest 1]]
}
if {$skew > $max_skew} {
  fail [format "skew %.3f ns over %.3f, from %s to %s" $skew $max_skew [lindex $earliest 1] [lindex $latest 1]]
}

# =============================================================================
# Path to the latest pin
# =============================================================================

# One line a stage, from the pin back to the pad, so that the report shows
# where the insertion delay is spent. Each line gives the arrival of the
# edge that becomes the rising edge at the pin, so the edge flips at every
# inverter on the way back.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stages {}
set edge rise
set pin [get_pins [lindex $latest 1]]
while {[llength $stages] < 100} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    break
  }
  set instance [get_property $driver instance]
  set cell     [get_property $instance ref_name]
  set location [[$block findInst [get_full_name $instance]] getLocation]
  lappend stages [format "%8.3f  %-4s  %-16s %-44s (%.0f, %.0f)" \
    [get_property $driver arrival_max_$edge] $edge $cell [get_full_name $driver] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  if {[string match sg13g2_inv_* $cell]} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  set pin ""
  foreach input [get_pins -of_objects $instance -filter "direction==input"] {
    if {"core_clk" in [clock_names $input]} {
      set pin $input
    }
  }
  if {$pin eq ""} {
    break
  }
}
puts ""
puts "Stages to the latest pin: [llength $stages] cells"
foreach line [lreverse $stages] {
  puts $line
}

# =============================================================================
# Hold buffer area
# =============================================================================

# Hold repair names its cells hold*, and delay cells serve no other purpose
# here, so both count. The share is taken of the standard-cell area without
# fill, macros and pads.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts ""
puts [format "Hold buffers %d cells, %.0f um2 of %.0f um2 standard-cell area: %.2f%% (limit %.1f%%)" \
  $hold_cells $hold_area $cell_area $hold_share $max_hold_share]
if {$hold_share > $max_hold_share} {
  fail [format "hold buffers take %.2f%% of the cell area, over %.1f%%" $hold_share $max_hold_share]
}

# =============================================================================
# Slack of the layout constraints
# =============================================================================

# Shown beside the tree figures only. Sign-off judges slack in every mode.
puts ""
puts [format "Setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "Hold WNS  %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]

if {$failures} {
  puts "CLOCK FAIL: $failures"
  exit 1
}
puts "CLOCK PASS"
