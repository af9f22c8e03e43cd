# =============================================================================
# pads.tcl: pad ring, 60 pads in the planned edge order
# =============================================================================

set block [ord::get_db_block]

# The pad that carries a chip port: the pad cell on the port's net.
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pads: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "pads: no pad cell on port $port"
}

# A supply pad: the instance of that cell whose name ends in the given word.
proc supply_pad {block cell suffix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [string match *_$suffix [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "pads: [llength $found] instances of $cell named *_$suffix"
  }
  return [lindex $found 0]
}

# An entry is a port name, or a supply pad as {cell suffix}.
proc edge_pads {block entries} {
  set pads {}
  foreach entry $entries {
    if {[llength $entry] == 2} {
      lappend pads [supply_pad $block {*}$entry]
    } else {
      lappend pads [pad_of_port $block $entry]
    }
  }
  return $pads
}

# =============================================================================
# Edge order
# =============================================================================

# West, south to north: the plan's order read from the north corner down
set west_pads [edge_pads $block {
  {sg13g2_IOPadIOVss iovss_west}
  smp_q[0] smp_q[1] smp_q[2] smp_q[3] smp_i[0]
  {sg13g2_IOPadVss vss_west} {sg13g2_IOPadVdd vdd_west}
  smp_i[1] smp_i[2] smp_i[3] smp_rst_n smp_clk
  {sg13g2_IOPadIOVdd iovdd_west}
}]

# East, south to north: meas_clk nearest the writer in the north-east corner
set east_pads [edge_pads $block {
  {sg13g2_IOPadIOVss iovss_east}
  meas_data[0] meas_data[1] meas_data[2] meas_data[3] meas_data[4]
  {sg13g2_IOPadVss vss_east} {sg13g2_IOPadVdd vdd_east}
  meas_data[5] meas_data[6] meas_data[7] meas_valid meas_clk
  {sg13g2_IOPadIOVdd iovdd_east}
}]

# North, west to east
set north_pads [edge_pads $block {
  {sg13g2_IOPadIOVdd iovdd_north}
  ring_clk ring_rst_n
  {sg13g2_IOPadVdd vdd_north0} {sg13g2_IOPadVss vss_north0}
  ring_frame ring_sdi ring_sdo irq
  {sg13g2_IOPadVdd vdd_north1} {sg13g2_IOPadVss vss_north1}
  rst_n tp_in
  {sg13g2_IOPadIOVss iovss_north}
}]

# South, west to east: core_clk in the middle between the core supply pair
set south_pads [edge_pads $block {
  {sg13g2_IOPadIOVdd iovdd_south}
  test_mode scan_en scan_in[3] scan_in[2] scan_in[1] scan_in[0]
  {sg13g2_IOPadVdd vdd_south} core_clk {sg13g2_IOPadVss vss_south}
  scan_out[3] scan_out[2] scan_out[1] scan_out[0] bist_en bist_done bist_fail
  {sg13g2_IOPadIOVss iovss_south}
}]

# =============================================================================
# Pad rows and placement
# =============================================================================

# Rows 140 um inside the die edge: 70 um bond pad and 70 um seal ring offset
set pad_depth 180
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

place_pads -row IO_WEST  -mode uniform $west_pads
place_pads -row IO_EAST  -mode uniform $east_pads
place_pads -row IO_NORTH -mode uniform $north_pads
place_pads -row IO_SOUTH -mode uniform $south_pads

place_corners sg13g2_Corner

# Uniform spacing leaves a gap beside every pad, so no supply pad abuts a
# neighbour; the fillers close the ring.
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

# Pad ring rails on the chip's supply nets before abutment joins them
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

connect_by_abutment

# Bond pads outside each pad cell
set all_pads [concat $west_pads $east_pads $north_pads $south_pads]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $all_pads

remove_io_rows
