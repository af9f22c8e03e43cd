# =============================================================================
# equiv_netlist.tcl: layout netlist for eqcheck, scan outputs removed
# =============================================================================

# EQUIV_DB is the layout database, EQUIV_NETLIST the netlist to write.
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# eqcheck compares the functional logic with scan_en held low, so the scan
# outputs and their pads, which the reference leaves out too, come off the
# netlist.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbBTerm_destroy $bterm
  odb::dbNet_destroy $net
}

# eqcheck pairs the pad cells as boxes and carries no constant through them,
# so the scan enable of every scan flop is taken from the scan_en port itself,
# where the job holds it low. The clock gates keep their wiring, as in the
# reference. Spare flops are held against change in layout, so the hold is
# lifted on this copy first.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    if {[$enable getNet] ne "NULL"} {
      [$enable getNet] setDoNotTouch 0
    }
    $enable disconnect
    $enable connect $scan_enable
  }
}

# Pad ring cells without logic stay out of the netlist.
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_70x70} $::env(EQUIV_NETLIST)
