# =============================================================================
# leaf_guard.tcl: clock leaf slew guard of a metal change
# =============================================================================

# The guard in ns from ECO_LEAF_SLEW, which each revision's make file sets
# from its own clock tree. There is no default.
proc leaf_guard_limit {} {
  if {![info exists ::env(ECO_LEAF_SLEW)] || $::env(ECO_LEAF_SLEW) eq ""} {
    error "ECO_LEAF_SLEW is not set"
  }
  set limit $::env(ECO_LEAF_SLEW)
  if {![regexp {^([0-9]+\.?[0-9]*|\.[0-9]+)$} $limit] || $limit <= 0} {
    error "ECO_LEAF_SLEW is not a slew in ns: '$limit'"
  }
  return $limit
}

# The largest slew at the sinks of a leaf net, in ns
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
