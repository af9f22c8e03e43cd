# =============================================================================
# scan_chain_lengths.tcl: chain lengths from the chain report, as plusargs
# =============================================================================

# tclsh scan_chain_lengths.tcl REPORT NETLIST CHAINS
#
# Prints +lengthK=N for each chain. The lengths must add up to the scan flops
# of the netlist, so that a report that misses a flop cannot pass.
lassign $argv report_file netlist_file chains

foreach file [list $report_file $netlist_file] {
  if {![file readable $file]} {
    puts stderr "SCAN FAIL: $file is missing"
    exit 1
  }
}

set handle [open $report_file]
set lengths [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain ([0-9]+): ([0-9]+) flops} $line -> chain length]} {
    dict set lengths $chain $length
  }
}
close $handle

set handle [open $netlist_file]
set flops [regexp -all -line {^\s*sg13g2_sdf[a-z0-9_]+\s} [read $handle]]
close $handle

set total 0
set plusargs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    puts stderr "SCAN FAIL: chain $chain is not in $report_file"
    exit 1
  }
  incr total [dict get $lengths $chain]
  lappend plusargs "+length$chain=[dict get $lengths $chain]"
}
if {[dict size $lengths] != $chains} {
  puts stderr "SCAN FAIL: $report_file lists [dict size $lengths] chains, not $chains"
  exit 1
}
if {$total != $flops} {
  puts stderr "SCAN FAIL: the chains hold $total flops, the netlist has $flops scan flops"
  exit 1
}
puts $plusargs
