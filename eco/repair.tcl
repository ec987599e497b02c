# ECO repair of the coefficient port paths

source [file join $::env(ECO_DIR) helpers.tcl]
eco::load $::env(RESULTS_DIR)/eco_1_pins.odb
set block [ord::get_db_block]
set stem $::env(OBJECTS_DIR)/eco_2_repair
set original [eco::cell_states $block]

# Time the moved bus
eco::time_layout $stem
set lines [list [eco::slack_line before] {*}[eco::port_lines before]]
puts [join $lines "\n"]

# Rebuild the delivered counter so that the handshake acts at its last gate
source [file join $::env(ECO_DIR) last_beat.tcl]
global_route -start_incremental
lassign [last_beat::rebuild $block] rebuilt rebuilt_nets
eco::legalize $block $rebuilt
set violations [eco::reroute $rebuilt_nets $::env(REPORTS_DIR)/eco_2_rebuild_drc.rpt]
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/eco_2_repair_violations.odb
  error "eco_repair: $violations router DRC violations after the counter rebuild"
}
eco::time_layout $stem
lappend lines [eco::slack_line rebuilt] {*}[eco::port_lines rebuilt] \
  "rebuilt added [llength $rebuilt] cells and routed [dict size $rebuilt_nets] nets, $violations router DRC violations"
puts [join [lrange $lines end-5 end] "\n"]

# Collect the cones between the coefficient pins and their registers
# Output ports take the cells that drive them back to their registers, and each input takes every cell that
# it reaches up to the registers. Coefficient-in is taken too, because its valid input reaches the ready
# register through 2.5 mm and fourteen gates, which missed the 3.1 ns budget by 0.29 ns on the base of run 17. The registers at the cone's edge belong to it, so that they can be
# sized, and nothing beyond them does.
proc cone {block} {
  set cells [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match coef_out_* [$bterm getName]] || [string match coef_in_* [$bterm getName]]} {
      lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $seen "[$net getName] $direction"]} {
      continue
    }
    dict set seen "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      dict set cells [$inst getName] $inst
      if {[$master isSequential]} {
        continue
      }
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {($direction eq "forward" && [$next isOutputSignal]) || ($direction eq "back" && [$next isInputSignal])} {
          lappend queue [list $next_net $direction]
        }
      }
    }
  }
  return $cells
}

# Fence the repair to the cones
# Every cell and net outside the cones is marked do-not-touch for the repair, and gets its own mark back after
# it. The clock tree's cells are marked do-not-touch for good, because the ECO freezes them.
set fence [cone $block]
set nets [dict create]
dict for {name inst} $fence {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
}
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
set marked_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $fence [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend marked_cells $inst
  }
}
set marked_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend marked_nets $net
  }
}
puts "eco_repair: fence of [dict size $fence] cells and [dict size $nets] nets, $clock_cells clock tree cells marked"

# Tell whether every coefficient port group meets hold and keeps the setup margin
proc ports_met {} {
  foreach line [eco::port_lines check] {
    regexp {setup\s+(-?[0-9.]+)\s+hold\s+(-?[0-9.]+)} $line -> setup hold
    if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < 0} {
      return 0
    }
  }
  return 1
}

# Repair slew, load and timing inside the fence, route the changed nets and time again
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set start [eco::cell_states $block]
  global_route -start_incremental

  # Repair slew, capacitance and fanout on the changed nets
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

  # Repair setup and then hold where a port group misses, with sizes and buffers only
  # A repair that finds nothing to keep can still take the wires off the nets that it tried, so it is left
  # out while the ports meet their margins.
  if {![ports_met]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
      {*}$::env(ECO_REPAIR_SETUP_ARGS) -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_HOLD_ARGS) -verbose
  }

  # Place what changed, and route its nets again with those whose wires the repair took off
  set changes [eco::cell_changes $block $start]
  set edited [concat {*}[lmap kind {added resized moved rewired} {dict get $changes $kind}]]
  if {[llength $edited] > 0} {
    eco::legalize $block $edited
  }
  set touched [dict merge [eco::signal_nets $block $edited {}] [eco::unwired_nets $block]]
  if {[dict size $touched] == 0} {
    global_route -end_incremental
    lappend lines "round $round changed no cell and no net"
    break
  }
  set violations [eco::reroute $touched $::env(REPORTS_DIR)/eco_2_repair_drc.rpt]
  eco::time_layout $stem
  lappend lines [eco::slack_line "round $round"] {*}[eco::port_lines "round $round"] \
    "round $round changed [llength $edited] cells, routed [dict size $touched] nets, $violations router DRC violations"
  puts [join [lrange $lines end-5 end] "\n"]
  if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/eco_2_repair_violations.odb
    error "eco_repair: $violations router DRC violations"
  }
  if {[ports_met]} {
    break
  }
}

# Lift the fence
foreach inst $marked_cells {
  $inst setDoNotTouch 0
}
foreach net $marked_nets {
  $net setDoNotTouch 0
}
if {![design_is_routed]} {
  error "eco_repair: the design has unrouted nets"
}

# Write the report: slack, the limits, then every changed cell
set stream [open $::env(REPORTS_DIR)/eco_2_repair.rpt w]
puts $stream "database eco_1_pins.odb repaired into eco_2_repair.odb"
puts $stream [join $lines "\n"]
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/eco_2_repair.rpt
set stream [open $::env(REPORTS_DIR)/eco_2_repair.rpt a]
eco::write_changes $stream $block $original
close $stream

write_db $::env(RESULTS_DIR)/eco_2_repair.odb
puts "eco_repair: wrote eco_2_repair.odb"
