# =============================================================================
# cts.tcl: repair after the tree, then the spare flops held
# =============================================================================

source [file join [file dirname [info script]] .. cts.tcl]

# From here on the spare flops are held like the other spares. Each must
# have its clock from the tree: a clock buffer or its root gate.
set block [ord::get_db_block]
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_|inv_|[a-z]*lgcp_)} [[$driver getMaster] getName]]} {
    error "spares: [$inst getName] has no clock from the tree"
  }
  $inst setDoNotTouch 1
  incr flops
}
puts "spares: $flops flops on the clock tree, held"
