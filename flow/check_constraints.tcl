# =============================================================================
# check_constraints.tcl: every constraint matches, every endpoint is timed
# =============================================================================

# CHECK_LIBS are the Liberty files, CHECK_DB the database and CHECK_SDC the
# constraint files in reading order.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DB)

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# =============================================================================
# Constraints that match nothing
# =============================================================================

# Any warning while a file is read means a name that matches nothing or a
# command that does not apply.
foreach file $::env(CHECK_SDC) {
  with_output_to_variable text {
    read_sdc $file
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {WARNING|Warning|ERROR|Error}]
  foreach line $warnings {
    fail "$file: [string trim $line]"
  }
  if {![llength $warnings]} {
    puts "ok   $file"
  }
}

# =============================================================================
# Endpoints, clocks and loops
# =============================================================================

with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $text] ne ""} {
  foreach line [split [string trim $text] \n] {
    fail [string trim $line]
  }
} else {
  puts "ok   no unconstrained endpoint, unclocked register, loop or loose generated clock"
}

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
