# =============================================================================
# arrangement.tcl: macro arrangement of the compact die
# =============================================================================

# Read by the floorplan, the macro placement and the floorplan check. The
# keep-out is what pin access needs toward the logic; macros that meet at a
# corner keep the corner gap between them, a soft channel for buffers only.
array set ::arrangement {
  keepout        20.0
  corner_gap     40.0
  loop_channel   160.0
  loop_corner    se
  channel_soft   0
  north_gap_min  150.0
  capture_span   200.0
}

# A trial of the arrangement may set any of them through the environment,
# as BRUBRU_ARRANGEMENT="loop_channel 200 channel_soft 1".
if {[info exists ::env(BRUBRU_ARRANGEMENT)] && $::env(BRUBRU_ARRANGEMENT) ne ""} {
  array set ::arrangement $::env(BRUBRU_ARRANGEMENT)
}
