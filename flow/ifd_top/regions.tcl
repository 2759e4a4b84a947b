# Boxes of the top's placement regions

# Rows of the channel between two slices, in database units, up to the lane that stays
# open on its east side
proc channel_box {west east} {
  global macro_halo channel_lane
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round([lindex $macro_halo 0] * $dbu)}]
  set lane [expr {round($channel_lane * $dbu)}]
  set west_box [[$block findInst u_slice$west] getBBox]
  set east_box [[$block findInst u_slice$east] getBBox]
  return [list [expr {[$west_box xMax] + $halo}] [$west_box yMin] [expr {[$east_box xMin] - $halo - $lane}] [$west_box yMax]]
}

# Rows of the strip above the slices
proc strip_box {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {round([lindex $macro_halo 1] * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set slice_top [[[$block findInst u_slice0] getBBox] yMax]
  return [list [$core xMin] [expr {$slice_top + $halo}] [$core xMax] [$core yMax]]
}
