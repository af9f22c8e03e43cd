# =============================================================================
# tracks.tcl: routing tracks on the standard-cell grid
# =============================================================================

# The kit's own tracks miss the cells' 0.48 um sites and 0.42 um pin rows.
# Tracks on Metal1 to Metal5 start at the core corner on that grid.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x_pitch 0.48
set y_pitch 0.42
set x_offset [expr {fmod(double([$core xMin]) / $dbu, $x_pitch)}]
set y_offset [expr {fmod(double([$core yMin]) / $dbu, $y_pitch)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
