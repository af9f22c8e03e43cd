# =============================================================================
# scan_stitch.tcl: four scan chains stitched by placed location
# =============================================================================

source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 4

# =============================================================================
# Flops, domains and synchronizer stages
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chains} {
  error "scan: only [llength $flops] scan flops"
}

set domain_of [dict create]
set members [dict create]
foreach flop $flops {
  set domain [join [clock_roots [[$flop findITerm CLK] getNet]] +]
  dict set domain_of $flop $domain
  dict lappend members $domain $flop
}

# First stages take data from another domain or a pad, or their clear
# straight from a reset pad. Neither they nor the stage behind them ends a
# chain or feeds a lockup latch, so that no synchronizer stage gains a reader.
set first_stage [dict create]
foreach flop $flops {
  set source [data_source [[$flop findITerm D] getNet]]
  set clear  [data_source [[$flop findITerm RESET_B] getNet]]
  if {$source ne "" && [is_pad $source]} {
    dict set first_stage $flop 1
  } elseif {$source ne "" && [is_scan_flop $source] && [dict get $domain_of $source] ne [dict get $domain_of $flop]} {
    dict set first_stage $flop 1
  } elseif {$clear ne "" && [is_pad $clear]} {
    dict set first_stage $flop 1
  }
}
set no_tail $first_stage
foreach flop $flops {
  set source [data_source [[$flop findITerm D] getNet]]
  if {$source ne "" && [dict exists $first_stage $source]} {
    dict set no_tail $flop 1
  }
}

# =============================================================================
# Order by location
# =============================================================================

# The largest domain goes second, so that each change of domain in a chain
# is one that the crossing bounds cover; the others follow by size.
set sizes {}
dict for {domain list} $members {
  lappend sizes [list [llength $list] $domain]
}
set domains [lmap item [lsort -integer -decreasing -index 0 $sizes] {lindex $item 1}]
set largest_domain [lindex $domains 0]
if {[llength $domains] > 1} {
  set domains [concat [lrange $domains 1 1] [lrange $domains 0 0] [lrange $domains 2 end]]
}

# Within a domain, rows of 20 um taken in alternate directions
set band [expr {20 * [$block getDbUnitsPerMicron]}]
set order {}
foreach domain $domains {
  set keyed {}
  foreach flop [dict get $members $domain] {
    set box [$flop getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $row $x $flop]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
}

# The first chain starts with a core-domain flop. In test mode the ring and
# sample domains' clocks pass the core tree and a clock mux, so a first flop
# there would take its clock 3 ns after the tester's scan_in edge.
set head [lsearch -exact [lmap flop $order {dict get $domain_of $flop}] $largest_domain]
if {$head > 0} {
  set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
}

# =============================================================================
# Chains
# =============================================================================

# Lengths differ by one flop at most.
set total [llength $order]
set base  [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set bounds {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend bounds [list $start [expr {$start + $length}]]
  incr start $length
}

# A chain's last flop and the flop before a change of domain must not be a
# synchronizer stage: swap in the nearest earlier flop of that domain.
foreach range $bounds {
  lassign $range first end
  set ends {}
  for {set index $first} {$index < $end - 1} {incr index} {
    if {[dict get $domain_of [lindex $order $index]] ne [dict get $domain_of [lindex $order $index+1]]} {
      lappend ends $index
    }
  }
  lappend ends [expr {$end - 1}]
  foreach index $ends {
    set flop [lindex $order $index]
    if {![dict exists $no_tail $flop]} {
      continue
    }
    set swapped 0
    for {set other [expr {$index - 1}]} {$other >= $first} {incr other -1} {
      set candidate [lindex $order $other]
      if {$other ni $ends && ![dict exists $no_tail $candidate] &&
          [dict get $domain_of $candidate] eq [dict get $domain_of $flop]} {
        lset order $index $candidate
        lset order $other $flop
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "scan: no flop to end a chain in place of [$flop getName]"
    }
  }
}

# =============================================================================
# Stitching
# =============================================================================

set lockup_cell [$db findMaster sg13g2_dllrq_1]
set tie_cell    [$db findMaster sg13g2_tiehi]
set and_cell    [$db findMaster sg13g2_and2_1]
set test_mode_net [lindex [pad_core_net $block test_mode p2c] 1]
set report_file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockups 0

for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $bounds $chain] first end
  lassign [pad_core_net $block "scan_in\[$chain\]" p2c] in_pin previous
  set previous_flop {}
  set crossings {}
  foreach flop [lrange $order $first [expr {$end - 1}]] {
    # Lockup latch where the chain changes clock domain: transparent while
    # the launching clock is low, it holds the shifted bit for half a cycle.
    if {$previous_flop ne "" && [dict get $domain_of $previous_flop] ne [dict get $domain_of $flop]} {
      set gate_flop $previous_flop
      set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_${chain}_$lockups"]
      set tie   [odb::dbInst_create $block $tie_cell "scan_lockup_tie_${chain}_$lockups"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_${chain}_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_q_${chain}_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$gate_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      set box [$gate_flop getBBox]
      foreach inst [list $latch $tie] {
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
      }
      set previous $latch_net
      lappend crossings "[dict get $domain_of $previous_flop] -> [dict get $domain_of $flop]"
      incr lockups
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    set previous_flop $flop
  }

  # The chain's last flop drives the scan_out pad through an AND with
  # test_mode, in place of its tie, so that the pad stays low and quiet in
  # function as the pin list states.
  lassign [pad_core_net $block "scan_out\[$chain\]" c2p] out_pin old_net
  set gate [odb::dbInst_create $block $and_cell "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gate_net
  set box [$previous_flop getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  $out_pin disconnect
  $out_pin connect $gate_net
  if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [driver_of $old_net]
    if {$driver ne "NULL" && [string match sg13g2_tie* [cell_of [$driver getInst]]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  puts $report_file "chain $chain: [expr {$end - $first}] flops, first [[lindex $order $first] getName], last [[lindex $order $end-1] getName]"
  foreach crossing $crossings {
    puts $report_file "  lockup latch: $crossing"
  }
}
close $report_file

# Supply pins of the latches and ties
global_connect

puts "scan: $total flops in $chains chains, $lockups lockup latches, domains: $domains"
