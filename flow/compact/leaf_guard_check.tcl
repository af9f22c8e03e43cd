# =============================================================================
# leaf_guard_check.tcl: leaf slew guard on every clock leaf of a layout
# =============================================================================

# LEAF_DB is the routed database, LEAF_LIBS the slow corner's Liberty files
# and LEAF_SDC its constraints. The guard is ECO_LEAF_SLEW, and the wires are
# estimated from an incremental global route, as in flow/compact/metal_eco.tcl.
source [file join [file dirname [file normalize [info script]]] leaf_guard.tcl]

proc stop {message} {
  puts "LEAF GUARD FAIL: $message"
  exit 1
}

if {[catch {leaf_guard_limit} limit]} {
  stop $limit
}
foreach variable {LEAF_DB LEAF_LIBS LEAF_SDC PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
foreach file [concat $::env(LEAF_LIBS) $::env(LEAF_DB) $::env(LEAF_SDC) $::env(PLATFORM_DIR)/setRC.tcl] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

foreach library $::env(LEAF_LIBS) {
  read_liberty $library
}
read_db $::env(LEAF_DB)
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# =============================================================================
# Leaves: every net on a register's clock pin
# =============================================================================

set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set leaves [$net getName] $net
  }
}
if {[dict size $leaves] == 0} {
  stop "no register clock pins on a net in $::env(LEAF_DB)"
}

# =============================================================================
# Guard
# =============================================================================

set slews {}
dict for {name net} $leaves {
  lappend slews [list $name [leaf_slew $net]]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over {}
foreach entry $slews {
  if {[lindex $entry 1] > $limit} {
    lappend over $entry
  }
}

lassign [lindex $slews 0] worst_name worst_slew
puts [format "LEAF GUARD: %d leaves, worst slew %.3f ns on %s, guard %.3f ns" \
  [llength $slews] $worst_slew $worst_name $limit]
foreach entry [lrange $slews 0 4] {
  puts [format "  %-40s %.3f ns" {*}$entry]
}
if {[llength $over] > 0} {
  stop [format "%d of %d leaves over %.3f ns" [llength $over] [llength $slews] $limit]
}
puts [format "LEAF GUARD PASS: every leaf at or below %.3f ns" $limit]
