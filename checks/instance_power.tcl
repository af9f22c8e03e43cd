# =============================================================================
# instance_power.tcl: power of every instance from simulated activity
# =============================================================================

# A report, not a check: the design, corner, parasitics and activity are
# read as activity_power.tcl reads them (POWER_* variables), and each
# instance's internal, switching and total power is written to
# POWER_INSTANCES, one line each: name, master, internal, switching and
# total power in uW. tree_power.py groups the lines.

foreach name {POWER_LEFS POWER_LIBS POWER_NETLIST POWER_SDC POWER_SPEF POWER_VCD POWER_SCOPE POWER_INSTANCES} {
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
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

array set scene_keys {}
set scene [sta::parse_scene scene_keys]
set out [open $::env(POWER_INSTANCES) w]
set count 0
foreach inst [get_cells -hierarchical *] {
  set power [sta::instance_power $inst $scene]
  puts $out [format "%s %s %.6f %.6f %.6f" [get_full_name $inst] [get_property $inst ref_name] \
    [expr {[lindex $power 0] * 1e6}] [expr {[lindex $power 1] * 1e6}] [expr {[lindex $power 3] * 1e6}]]
  incr count
}
close $out
puts "POWER instances: $count written to $::env(POWER_INSTANCES)"
