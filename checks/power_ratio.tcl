# =============================================================================
# power_ratio.tcl: idle against tracking power, with the verdict
# =============================================================================

# tclsh power_ratio.tcl LIMIT_PCT IDLE_FIGURES IDLE_LOG TRACK_FIGURES TRACK_LOG
#
# The limit applies to cell power: standard cells and SRAMs. The pads run
# from the I/O supply and their power follows the board's loads, so they are
# reported beside it.
lassign $argv limit idle_figures idle_log track_figures track_log

set faults {}

proc read_run {run figures_file log_file} {
  global faults
  set result [dict create run $run]
  foreach file [list $figures_file $log_file] {
    if {![file readable $file]} {
      lappend faults "$run: $file is missing"
      return {}
    }
  }

  set handle [open $figures_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set result {*}$line
    }
  }
  close $handle
  foreach key {total_mw pad_mw cells_mw pins annotated_pins unextracted} {
    if {![dict exists $result $key]} {
      lappend faults "$run: no $key in $figures_file"
      return {}
    }
  }

  set bench "no verdict"
  set handle [open $log_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^POWER WINDOW start ([0-9.]+) ns} $line -> start]} {
      dict set result start $start
    }
    if {[regexp {^POWER WINDOW end ([0-9.]+) ns, length ([0-9.]+) ns} $line -> end length]} {
      dict set result end $end
      dict set result length $length
    }
    if {[regexp {^BENCH (PASS|FAIL)} $line -> verdict]} {
      set bench $verdict
    }
    if {[regexp {run \S+: .*, ([0-9]+) errors$} $line -> errors]} {
      dict set result errors $errors
    }
  }
  close $handle
  dict set result bench $bench

  if {![dict exists $result length] || [dict get $result length] <= 0.0} {
    lappend faults "$run: no activity window in $log_file"
  }
  if {$bench ne "PASS"} {
    set errors [expr {[dict exists $result errors] ? [dict get $result errors] : "?"}]
    lappend faults "$run: the testbench run on the netlist ended with $bench ($errors errors), so its activity is not trusted"
  }
  set share [expr {[dict get $result pins] > 0 ? 100.0 * [dict get $result annotated_pins] / [dict get $result pins] : 0.0}]
  dict set result share $share
  if {[dict get $result unextracted] != 0} {
    lappend faults "$run: [dict get $result unextracted] drivers have no extracted parasitics"
  }
  if {$share < 95.0} {
    lappend faults [format "%s: the dump gives the activity of %.1f%% of the pins, under 95%%" $run $share]
  }
  return $result
}

proc describe {result} {
  set run [dict get $result run]
  if {![dict exists $result start] || ![dict exists $result end]} {
    return "$run (+test=$run): no window"
  }
  set bench [dict get $result bench]
  if {[dict exists $result errors]} {
    append bench " with [dict get $result errors] errors"
  }
  format "%s (+test=%s): window %.0f to %.0f ns (%.1f us), cells %.3f mW, pads %.3f mW, total %.3f mW, activity on %.1f%% of pins, testbench %s" \
    $run $run [dict get $result start] [dict get $result end] [expr {[dict get $result length] / 1000.0}] \
    [dict get $result cells_mw] [dict get $result pad_mw] [dict get $result total_mw] [dict get $result share] $bench
}

set idle  [read_run idle $idle_figures $idle_log]
set track [read_run track $track_figures $track_log]

if {$idle eq {} || $track eq {}} {
  puts "POWER RATIO FAIL: [join $faults {; }]"
  exit 1
}

puts "POWER [describe $idle]"
puts "POWER [describe $track]"

set ratio      [expr {100.0 * [dict get $idle cells_mw] / [dict get $track cells_mw]}]
set with_pads  [expr {100.0 * [dict get $idle total_mw] / [dict get $track total_mw]}]
if {$ratio > $limit} {
  lappend faults [format "idle cell power is %.1f%% of tracking, above %s%%" $ratio $limit]
}

set summary [format "idle/track cell power %.1f%% (limit %s%%), %.1f%% with pads" $ratio $limit $with_pads]
if {[llength $faults] == 0} {
  puts "POWER RATIO PASS: $summary"
  exit 0
}
puts "POWER RATIO FAIL: $summary"
foreach fault $faults {
  puts "  $fault"
}
exit 1
