# Placement blockages and the port register regions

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

# Keep cells out of the east strip beside the back-to-back macro rows
# Column C's traffic between neighbouring bands climbs the strip there, past two macro rows, and the
# global route overflowed in it while cells and their pins stood in the strip.
lassign [dict get $geometry east] east_x0 east_x1
set count 0
for {set band 0} {$band < $plan::bands - 1} {incr band} {
  set y0 [expr {[dict get $geometry row $band top] - $plan::halo}]
  set y1 [expr {[dict get $geometry row [expr {$band + 1}] bottom] + $height + $plan::halo}]
  odb::dbBlockage_create $block [expr {round($east_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($east_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  incr count
}
puts [format "gap_blockage: %d blockages in the east strip, x %.1f to %.1f um" $count $east_x0 $east_x1]

# Keep cells out of the north strip west of the spine
# Lane logic placed there pulled its nets up through the gap between columns A and B at band 3, which
# overflowed, and the strip stays free for the coefficient-out bus of the ECO.
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry north] north_y0 north_y1
lassign [dict get $geometry spine] spine_x0 spine_x1
odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($north_y0 * $dbu)}] \
  [expr {round($spine_x0 * $dbu)}] [expr {round($north_y1 * $dbu)}]
puts [format "gap_blockage: north strip blocked from x %.1f to %.1f um" $core_x0 $spine_x0]

# Hold the coefficient-out port registers and their control in the north strip above the spine
# There they stay within reach of both the base pins on the east edge and the ECO pins on the north edge.
set region [odb::dbRegion_create $block coefficient_out_port]
odb::dbBox_create $region [expr {round($spine_x0 * $dbu)}] [expr {round($north_y0 * $dbu)}] \
  [expr {round($spine_x1 * $dbu)}] [expr {round($north_y1 * $dbu)}]
$region setRegionType INCLUSIVE
# The read scheduler's credit counter is held there too, because coef_out_ready reaches it through the
# queue's pop, and placed in the west strip it left that input 0.16 ns short of the ECO's 3.3 ns budget.
set patterns {coef_out_data* coef_out_valid* delivered* unload_done* read_pointer* fifo_count* credits*}
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_coefficient_out.*" $name]} {
    continue
  }
  set local [string range $name [string length "u_coefficient_out."] end]
  foreach pattern $patterns {
    if {[string match $pattern $local]} {
      $region addInst $inst
      incr members
      break
    }
  }
}
if {$members < 256} {
  error "gap_blockage: only $members port registers found for the region"
}
puts [format "gap_blockage: %d port registers held in x %.1f to %.1f um, y %.1f to %.1f um" \
  $members $spine_x0 $spine_x1 $north_y0 $north_y1]

# Hold coefficient-in's ready register, beat counter and first lane flags at the south end of the spine
# These end the paths from coef_in_valid, which passes the counter's increment before it reaches the ready
# register. Placed by the sequencer in the west strip, 2.87 mm from the pins, that path missed the ECO's
# 3.1 ns budget by 0.07 ns after the ECO's repair.
set reach 100.0
set region [odb::dbRegion_create $block coefficient_in_port]
odb::dbBox_create $region [expr {round($spine_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($spine_x1 * $dbu)}] [expr {round(($core_y0 + $reach) * $dbu)}]
$region setRegionType INCLUSIVE
set patterns {coef_in_ready* load_count* {stage_lanes\[0\]*}}
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_coefficient_in.*" $name]} {
    continue
  }
  set local [string map {\\ ""} [string range $name [string length "u_coefficient_in."] end]]
  foreach pattern $patterns {
    if {[string match $pattern $local]} {
      $region addInst $inst
      incr members
      break
    }
  }
}
if {$members != 14} {
  error "gap_blockage: $members coefficient-in control registers found for their region, 14 expected"
}
puts [format "gap_blockage: %d coefficient-in control registers held in x %.1f to %.1f um, y %.1f to %.1f um" \
  $members $spine_x0 $spine_x1 $core_y0 [expr {$core_y0 + $reach}]]

# Place the spare cells, fixed, before the placer fills the rows around them
source [file join $::env(FLOW_DIR) spares.tcl]
