# =============================================================================
# scan_link_broken.tcl: netlist copy with one scan flop bypassed
# =============================================================================

# tclsh scan_link_broken.tcl NETLIST COPY
#
# The scan data pin of one flop is moved to the net that feeds its
# predecessor's scan data pin, so that its chain is one flop shorter.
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

# scan flops by the net of their Q
set by_output [dict create]
set flops {}
foreach range [regexp -all -indices -inline {sg13g2_sdfrbpq_[0-9]+\s+[^(]+\([^;]*\);} $text] {
  lassign $range start end
  set body [string range $text $start $end]
  lappend flops [list $start $end [pin_net $body Q] [pin_net $body SCD]]
  dict set by_output [pin_net $body Q] [llength $flops]
}
if {[llength $flops] < 3} {
  puts stderr "scan_link_broken: only [llength $flops] scan flops in $source_file"
  exit 1
}

# The middle flop of the netlist whose scan data comes straight from another
# scan flop is the one bypassed.
set middle [expr {[llength $flops] / 2}]
foreach flop [concat [lrange $flops $middle end] [lrange $flops 0 $middle-1]] {
  lassign $flop start end output scan_data
  if {[dict exists $by_output $scan_data]} {
    set before [lindex $flops [dict get $by_output $scan_data]-1]
    set body [string range $text $start $end]
    set open  [expr {[string first ".SCD(" $body] + 5}]
    set close [expr {[string first ")" $body $open] - 1}]
    set edited [string replace $body $open $close "[lindex $before 3] "]
    set text [string replace $text $start $end $edited]
    set handle [open $copy_file w]
    puts -nonewline $handle $text
    close $handle
    puts "scan_link_broken: the flop on $output now takes [lindex $before 3], bypassing the flop on $scan_data"
    exit 0
  }
}
puts stderr "scan_link_broken: no scan flop fed straight by another"
exit 1
