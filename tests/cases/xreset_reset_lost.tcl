# =============================================================================
# xreset_reset_lost.tcl: netlist copy whose meas_valid flop has no reset
# =============================================================================

# tclsh xreset_reset_lost.tcl NETLIST COPY
#
# The flop behind the meas_valid pad, found through buffers, gets its reset
# pin tied high, so that meas_valid stays unknown after reset.
lassign $argv source_file copy_file
set handle [open $source_file]
set text [read $handle]
close $handle

proc pin_net {body pin} {
  if {![regexp "\\.$pin\\((\[^)\]*)\\)" $body -> net]} {
    return ""
  }
  string trim $net
}

# instances by the net that they drive
set driver_of [dict create]
set pad_net ""
foreach range [regexp -all -indices -inline {sg13g2_[A-Za-z0-9_]+\s+(?:\\\S+|\S+)\s+\([^;]*\);} $text] {
  lassign $range start end
  set body [string range $text $start $end]
  regexp {^(\S+)\s+(\\\S+|\S+)} $body -> cell name
  if {$name eq "u_pad_meas_valid"} {
    set pad_net [pin_net $body c2p]
  }
  foreach pin {Q X Y} {
    set net [pin_net $body $pin]
    if {$net ne ""} {
      dict set driver_of $net [list $cell $start $end]
    }
  }
}
if {$pad_net eq ""} {
  puts stderr "xreset_reset_lost: no meas_valid pad in $source_file"
  exit 1
}

set net $pad_net
while {[dict exists $driver_of $net]} {
  lassign [dict get $driver_of $net] cell start end
  set body [string range $text $start $end]
  if {[string match sg13g2_buf_* $cell]} {
    set net [pin_net $body A]
    continue
  }
  if {![string match sg13g2_*df*rb* $cell]} {
    break
  }
  set open  [expr {[string first ".RESET_B(" $body] + 9}]
  set close [expr {[string first ")" $body $open] - 1}]
  set text [string replace $text [expr {$start + $open}] [expr {$start + $close}] "1'b1"]
  set handle [open $copy_file w]
  puts -nonewline $handle $text
  close $handle
  puts "xreset_reset_lost: the $cell on $net keeps no reset"
  exit 0
}
puts stderr "xreset_reset_lost: no flop with a reset behind the meas_valid pad"
exit 1
