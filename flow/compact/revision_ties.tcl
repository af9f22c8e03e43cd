# =============================================================================
# revision_ties.tcl: outline, then the revision register's ties held
# =============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# Dead-logic removal and the tie-fanout repair come next in this stage, and
# would drop the open tie of each pair and replace the other by one at its
# load. Held ties and nets stay as synthesis left them.
set held 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_reg_file\..*metal} [$inst getName]] ||
      [[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr held
}
puts "revision ties: $held held"
