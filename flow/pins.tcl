# Pin sides

source [file join $::env(FLOW_DIR) floorplan.tcl]
set geometry [plan::derive]
set block [ord::get_db_block]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry spine] spine_x0 spine_x1

# Sort every port onto its side
set west {}
set south {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  switch -regexp -- $name {
    {^clk$} {}
    {^coef_in_} {lappend south $name}
    {^coef_out_} {lappend east $name}
    {^(rst_n|s_axi_.*|scan_.*|test_mode|err_.*)$} {lappend west $name}
    default {error "pins: port $name has no side"}
  }
}
puts "pins: [llength $west] west, [llength $south] south, [llength $east] east"

# Put the clock at the middle of the west edge
place_pin -pin_name clk -layer $::env(IO_PLACER_H) \
  -location [list $die_x0 [expr {($die_y0 + $die_y1) / 2.0}]] -force_to_die_boundary

# Keep each coefficient bus in bit order on its side
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names $east \
  -region [format "right:%.2f-%.2f" [expr {$die_y1 - $plan::east_pin_reach}] $die_y1]
set_io_pin_constraint -group -order -pin_names [lsort -dictionary $south]
set_io_pin_constraint -group -order -pin_names [lsort -dictionary $east]
