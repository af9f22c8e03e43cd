# =============================================================================
# scan_trace.tcl: netlist tracing for scan stitching and its check
# =============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc cell_of {inst} {
  [$inst getMaster] getName
}

proc is_scan_flop {inst} {
  expr {[lsearch -exact [dict values $::scan_twin] [cell_of $inst]] >= 0}
}

proc is_pad {inst} {
  string match sg13g2_IOPad* [cell_of $inst]
}

# Roots of a clock net: the pads, flops or gates that start it. Buffers,
# inverters, clock gates and clock muxes are passed through.
proc clock_roots {net} {
  global clock_root_memo
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists clock_root_memo($key)]} {
    return $clock_root_memo($key)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set roots [list "net:$key"]
  } else {
    set inst [$driver getInst]
    switch -glob [cell_of $inst] {
      sg13g2_IOPad* {
        set roots [list "pad:[[[$inst findITerm pad] getNet] getName]"]
      }
      sg13g2_buf_* - sg13g2_inv_* {
        set roots [clock_roots [[$inst findITerm A] getNet]]
      }
      sg13g2_*lgcp_* {
        set roots [clock_roots [[$inst findITerm CLK] getNet]]
      }
      sg13g2_mux2_* {
        set roots [lsort -unique [concat [clock_roots [[$inst findITerm A0] getNet]] \
                                         [clock_roots [[$inst findITerm A1] getNet]]]]
      }
      default {
        set roots [list "cell:[$inst getName]"]
      }
    }
  }
  set clock_root_memo($key) $roots
  return $roots
}

# The instance behind a data net, through buffers
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [cell_of $inst]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The net on the core side of the pad of a port, made if synthesis left it open
proc pad_core_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[is_pad $inst]} {
      set core_pin [$inst findITerm $pin]
      set net [$core_pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_core"]
        $core_pin connect $net
      }
      return [list $core_pin $net]
    }
  }
  error "scan: no pad on $port"
}

