# =============================================================================
# scan_replace.tcl: every flop becomes its scan twin
# =============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# The net behind the pad of an input port, made if synthesis left it open
proc pad_core_net {block port pin} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set core_pin [$inst findITerm $pin]
      set net [$core_pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_core"]
        $core_pin connect $net
      }
      return $net
    }
  }
  error "scan: no pad on $port"
}

set scan_enable [pad_core_net $block scan_en p2c]

# =============================================================================
# Swap
# =============================================================================

# The scan twin takes the flop's name and nets. SCE goes to scan_en; SCD
# loops back to the flop's own Q until the chains are stitched by location
# after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![dict exists $::scan_twin $cell]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $cell]] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  set q_pin [$twin findITerm Q]
  if {[$q_pin getNet] eq "NULL"} {
    $q_pin connect [odb::dbNet_create $block "${name}__q"]
  }
  [$twin findITerm SCD] connect [$q_pin getNet]
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
if {$swapped == 0} {
  error "scan: no flop found to swap"
}
