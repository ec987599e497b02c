# Routing tracks

# Put the signal layers on the cells' own grid, counted from the first row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set origin [[lindex [$block getRows] 0] getOrigin]
set x_offset [expr {fmod([lindex $origin 0] / double($dbu) + 0.24, 0.48)}]
set y_offset [expr {fmod([lindex $origin 1] / double($dbu) + 0.21, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
