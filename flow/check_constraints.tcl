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

# A port that a generated clock is defined on (the forwarded meas_clk) is the
# clock's own source, not a data endpoint, so it is left out here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}

# The count line of the unconstrained endpoints is dropped, so that only the
# endpoints themselves, less the clock ports, make a failure.
set findings {}
foreach line [split [string trim $text] \n] {
  set line [string trim $line]
  if {$line eq "" || $line in $clock_ports || [string match "Warning: There * unconstrained endpoint*" $line]} {
    continue
  }
  lappend findings $line
}
foreach line $findings {
  fail $line
}
if {![llength $findings]} {
  puts "ok   no unconstrained endpoint, unclocked register, loop or loose generated clock"
}

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
