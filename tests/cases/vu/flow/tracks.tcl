# tracks on the cells' pin grid, counted from the first row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[lindex [$block getRows] 0] getOrigin] row_x row_y
set x_offset [expr {($row_x % round(0.48 * $dbu)) / double($dbu)}]
set y_offset [expr {($row_y % round(0.42 * $dbu)) / double($dbu)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
