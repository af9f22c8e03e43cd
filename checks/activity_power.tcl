# =============================================================================
# activity_power.tcl: power of the routed chip from simulated activity
# =============================================================================

foreach name {POWER_LEFS POWER_LIBS POWER_NETLIST POWER_SDC POWER_SPEF POWER_VCD POWER_SCOPE POWER_FIGURES} {
  if {![info exists ::env($name)]} {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_NETLIST) $::env(POWER_SDC) \
                $::env(POWER_SPEF) $::env(POWER_VCD)] {
  if {![file readable $file]} {
    puts "POWER FAIL: $file is missing"
    exit 1
  }
}

# =============================================================================
# Design, typical corner, parasitics
# =============================================================================

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design brubru
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
read_spef $::env(POWER_SPEF)

# Drivers without extracted wires would be taken with no wire load. An
# output left open (a spare cell's, or the unused tie of a revision bit)
# drives no load and has nothing to extract, so it is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
set unextracted 0
set open_outputs 0
set listed 0
foreach line [split $parasitics \n] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count]} {
    incr listed $count
    puts $line
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "POWER FAIL: unannotated driver $name is not a pin of the netlist"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$loads == 0} {
    incr open_outputs
  } else {
    puts "unextracted driver: $name"
    incr unextracted
  }
}
if {$open_outputs + $unextracted != $listed} {
  puts "POWER FAIL: $listed unannotated drivers reported, [expr {$open_outputs + $unextracted}] listed"
  exit 1
}
puts "Unannotated drivers: $unextracted with loads, $open_outputs open outputs"

# =============================================================================
# Activity
# =============================================================================

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# A pin without activity from the dump gets a default rate, so the figures
# count only when the dump reaches nearly every pin.
set pins 0
set annotated 0
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  if {[regexp {^(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "vcd"} {
      set annotated $count
    }
  }
}
puts $annotation

# =============================================================================
# Power
# =============================================================================

report_power

array set scene_keys {}
set scene  [sta::parse_scene scene_keys]
set design [sta::design_power $scene]
set total_mw [expr {[lindex $design 3] * 1e3}]
set macro_mw [expr {[lindex $design 19] * 1e3}]
set pad_mw   [expr {[lindex $design 23] * 1e3}]
set cells_mw [expr {$total_mw - $pad_mw}]

set figures [open $::env(POWER_FIGURES) w]
puts $figures [format "total_mw       %.4f" $total_mw]
puts $figures [format "pad_mw         %.4f" $pad_mw]
puts $figures [format "macro_mw       %.4f" $macro_mw]
puts $figures [format "cells_mw       %.4f" $cells_mw]
puts $figures [format "pins           %d" $pins]
puts $figures [format "annotated_pins %d" $annotated]
puts $figures [format "unextracted    %d" $unextracted]
close $figures

# =============================================================================
# Groups
# =============================================================================

if {[info exists ::env(POWER_GROUPS)] && $::env(POWER_GROUPS) ne ""} {
  source [file join [file dirname [info script]] power_groups.tcl]
}
