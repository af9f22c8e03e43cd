# =============================================================================
# clock_pin_delayed.tcl: bad tree, one register clocked late
# =============================================================================

# Puts four delay cells between the tree and the clock pin of one timebase
# register, which moves that pin well over a nanosecond after the others.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set victim ""
foreach inst [$block getInsts] {
  if {[string match *u_timebase* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "clock_pin_delayed: no timebase register"
}
puts "clock_pin_delayed: [$victim getName]"

set clock_pin [$victim findITerm CLK]
set net       [$clock_pin getNet]
set location  [$victim getLocation]
$clock_pin disconnect

for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $master "clock_pin_delay_$stage"]
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_pin_delay_net_$stage"]
  [$delay findITerm X] connect $net
}
$clock_pin connect $net
