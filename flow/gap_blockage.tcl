# Gap blockages

source [file join $::env(FLOW_DIR) floorplan.tcl]
set geometry [plan::derive]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep cells out of the gap between columns A and B beside every macro row
# The correlators' and slices' traffic climbs this gap, where the macros leave it only Metal2 and Metal4,
# so the rows in it are given to the wires.
lassign [dict get $geometry macro] width height
set x0 [expr {[dict get $geometry column A] + $width + $plan::halo}]
set x1 [expr {[dict get $geometry column B] - $plan::halo}]
set count 0
for {set band 0} {$band < $plan::bands} {incr band} {
  foreach row {bottom top} {
    set y0 [dict get $geometry row $band $row]
    set y1 [expr {$y0 + $height}]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    incr count
  }
}
puts [format "gap_blockage: %d blockages %.1f um wide between columns A and B" $count [expr {$x1 - $x0}]]
