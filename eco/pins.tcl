# ECO pin move

source [file join $::env(ECO_DIR) helpers.tcl]
source [file join $::env(ECO_DIR) pin_plan.tcl]
source [file join $::env(FLOW_DIR) floorplan.tcl]
eco::load $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [plan::derive]
set original [eco::cell_states $block]

# Open the rows and a global routing session for the edits
remove_fillers
global_route -start_incremental

# Lift the placement blockage over the north strip west of the spine
# The base kept its own cells out of the strip, and the ECO places the buffers of its bus there.
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry north] north_y0 north_y1
lassign [dict get $geometry spine] spine_x0 spine_x1
set strip [lmap value [list $core_x0 $north_y0 $spine_x0 $north_y1] {expr {round($value * $dbu)}}]
set lifted 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $strip} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
if {$lifted != 1} {
  error "eco_pins: found $lifted blockages over the north strip west of the spine, not one"
}
puts "eco_pins: lifted the blockage over x [format %.1f $core_x0] to [format %.1f $spine_x0] um of the north strip"

# Follow a port's chain of buffers and inverters away from its pin
# Give the chain from the pin side and the cell where it ends, which stays: the register or gate that drives
# an output, or for an input the first gate, or the buffer whose output branches.
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    while {1} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
      if {$driver eq "" || $loads != 1 || ![regexp $eco::buffer_pattern [[$driver getMaster] getName]]} {
        break
      }
      lappend chain $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    return [list $chain $driver]
  }
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      return [list [lrange $chain 0 end-1] [lindex $chain end]]
    }
    set load [lindex $loads 0]
    if {![regexp $eco::buffer_pattern [[$load getMaster] getName]]} {
      return [list $chain $load]
    }
    lappend chain $load
    foreach iterm [$load getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Find every chain before its pin moves
set ports [pin_plan::ports]
set chains [dict create]
foreach name $ports {
  dict set chains $name [port_chain [$block findBTerm $name]]
}

# Move the coefficient-out pins to the west half of the north edge in bus order
set plan [pin_plan::locations]
set size [pin_plan::size]
foreach name $ports {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [dict get $plan $name] -pin_size $size \
    -force_to_die_boundary -placed_status
}
puts "eco_pins: [llength $ports] pins moved to x [format %.2f [lindex [dict get $plan [lindex $ports 0]] 0]] to\
 [format %.2f [lindex [dict get $plan [lindex $ports end]] 0]] um on the north edge"

# Move an input's buffer to its new pin where no other cell of the chain stands before it
# Left beside the old pin on the east edge, the branching buffer of coef_out_ready took its net 2.1 mm east
# and back again, which cost every register that the ready input steers about 0.4 ns. At the pin it also
# keeps the port's own net, and so its capacitance, short.
set moved {}
foreach name $ports {
  lassign [dict get $chains $name] chain end
  if {[llength $chain] > 0 || $end eq "" || [[$block findBTerm $name] getIoType] ne "INPUT" ||
      ![regexp $eco::buffer_pattern [[$end getMaster] getName]]} {
    continue
  }
  set box [[$block findBTerm $name] getBBox]
  set master [$end getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
  $end setLocation [expr {round($x)}] [expr {round($y)}]
  lappend moved [$end getName]
  puts "eco_pins: buffer [$end getName] of $name moved to its pin"
}

# Spread each chain between its new pin and the cell where it ends
# The cell next to the pin stands at the pin, and the others at even steps towards the end cell.
foreach name $ports {
  lassign [dict get $chains $name] chain end
  set count [llength $chain]
  if {$count == 0 || $end eq ""} {
    continue
  }
  set box [[$block findBTerm $name] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {[[$block getCoreArea] yMax]}]
  set end_box [$end getBBox]
  set end_x [expr {([$end_box xMin] + [$end_box xMax]) / 2}]
  set end_y [expr {([$end_box yMin] + [$end_box yMax]) / 2}]
  set step 0
  foreach inst $chain {
    set x [expr {$pin_x + ($end_x - $pin_x) * $step / $count}]
    set y [expr {$pin_y + ($end_y - $pin_y) * $step / $count}]
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {min($y - [$master getHeight] / 2, $pin_y - [$master getHeight])}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    lappend moved [$inst getName]
    incr step
  }
}
puts "eco_pins: [llength $moved] buffers and inverters of the port chains moved towards their pins"

# Legalize the moved cells, then route every net on a moved pin or cell again
eco::legalize $block $moved
set nets [eco::signal_nets $block $moved $ports]
set violations [eco::reroute $nets $::env(REPORTS_DIR)/eco_1_pins_drc.rpt]
puts "eco_pins: [dict size $nets] nets routed again, $violations router DRC violations"
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/eco_1_pins_violations.odb
  error "eco_pins: $violations router DRC violations"
}
if {![design_is_routed]} {
  error "eco_pins: the design has unrouted nets"
}

# Time the moved bus before any repair
eco::time_layout $::env(OBJECTS_DIR)/eco_1_pins
set stream [open $::env(REPORTS_DIR)/eco_1_pins.rpt w]
puts $stream "database $::env(ECO_INPUT_DB), pins moved into eco_1_pins.odb"
puts $stream [eco::slack_line pins]
puts $stream [join [eco::port_lines pins] "\n"]
puts $stream "[dict size $nets] nets routed again, $violations router DRC violations"
eco::write_changes $stream $block $original
close $stream
puts [eco::slack_line pins]
puts [join [eco::port_lines pins] "\n"]

write_db $::env(RESULTS_DIR)/eco_1_pins.odb
puts "eco_pins: wrote eco_1_pins.odb"
