# Clock tree reports

namespace eval clock_report {
  variable sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
  variable fanout_limit 8
}

# List each memory with its clock latency and the earliest latency among the registers that capture its data
# Both come from the memory's setup paths, one to each end, with the late derate on the launch and the
# early one on the capture, as the setup check counts them.
proc clock_report::sram_table {} {
  variable sram_master
  set rows {}
  foreach sram [get_cells -filter "ref_name == $sram_master" *] {
    set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
    with_output_to_variable text {
      report_checks -from $clock_pin -path_delay max -format full_clock -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -corner slow -digits 3
    }
    set launch ""
    set earliest ""
    set side launch
    foreach line [split $text "\n"] {
      if {[regexp {^\s*Startpoint:} $line]} {
        set side launch
      } elseif {[regexp {data arrival time} $line]} {
        set side edge
      } elseif {$side eq "launch" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+\S+/A_CLK \(} $line -> time]} {
        set launch $time
      } elseif {$side eq "edge" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $line -> edge]} {
        set side capture
      } elseif {$side eq "capture" && [regexp {^\s*(?:-?[0-9.]+\s+)?(-?[0-9.]+)\s+[\^v]\s+\S+/CLK \(} $line -> time]} {
        set latency [expr {$time - $edge}]
        if {$earliest eq "" || $latency < $earliest} {
          set earliest $latency
        }
        set side done
      }
    }
    lappend rows [list [get_full_name $sram] $launch $earliest]
  }
  return $rows
}

# Print the memory clock arrivals against their capture registers
proc clock_report::sram_arrivals {label} {
  set late 0
  foreach row [sram_table] {
    lassign $row name sram capture
    if {$sram eq "" || $capture eq ""} {
      puts "clock_report: $label $name has no timed read path"
      continue
    }
    set lead [expr {$capture - $sram}]
    if {$lead < 0} {
      incr late
    }
    puts [format "clock_report: %s %-60s clock %.3f capture %.3f lead %+.3f ns" $label $name $sram $capture $lead]
  }
  puts "clock_report: $label, $late memories clocked after their capture registers"
  return $late
}

# Find the driver of a net and the net at its input, or NULL where the driver is no buffer or inverter
proc clock_report::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        return NULL
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [list $inst [$input getNet]]
        }
      }
    }
  }
  return NULL
}

# Count the loads on a net
proc clock_report::loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Find the nearest net above a sink net with the same polarity and room for one more load
# The tree is built from inverters, so a memory can only move up an even number of them. It never
# crosses a clock gate, because the walk stops at any driver that is no buffer or inverter.
proc clock_report::parent_net {net} {
  variable fanout_limit
  set inversions 0
  while {1} {
    set step [driver $net]
    if {$step eq "NULL"} {
      return NULL
    }
    lassign $step inst net
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      incr inversions
    }
    if {$inversions % 2 == 0 && [loads $net] < $fanout_limit} {
      return $net
    }
  }
}

# Hang each memory that is clocked after its capture registers higher on its tree, a level per round
# A memory's read path starts 5.2 ns into the cycle at the slow corner, so its clock must not trail
# the registers that capture its data.
proc clock_report::advance_srams {{rounds 3}} {
  set block [ord::get_db_block]
  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set late 0
    foreach row [sram_table] {
      lassign $row name sram capture
      if {$sram eq "" || $capture eq "" || $sram <= $capture} {
        continue
      }
      incr late
      set iterm [[$block findInst $name] findITerm A_CLK]
      set parent [parent_net [$iterm getNet]]
      if {$parent eq "NULL"} {
        puts "clock_report: $name stays, its tree has no room above it"
        continue
      }
      $iterm disconnect
      $iterm connect $parent
      puts [format "clock_report: round %d, %s %.3f ns late, moved to %s" $round $name \
        [expr {$sram - $capture}] [$parent getName]]
      incr moved
    }
    if {$late == 0} {
      break
    }
    estimate_parasitics -placement
  }
  puts "clock_report: $moved memory clock moves"
  return $moved
}

# Print the depth and cell count of the clk tree and the arrival of its edge at the sinks
# Arrivals are the late ones at the slow corner, derates included, at every register and memory clock pin.
proc clock_report::tree {label} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  set level 0
  set cells 0
  set sinks 0
  set shallow ""
  set deep 0
  set sum 0.0
  set earliest ""
  set latest 0.0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
          incr cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
          continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        set shallow [expr {$shallow eq "" ? $level : min($shallow, $level)}]
        set deep [expr {max($deep, $level)}]
        incr sinks
      }
    }
    set nets $next
    incr level
  }
  puts [format "clock_report: %s tree of %d cells, %d sinks at depth %d to %d, arrival %.3f to %.3f ns, mean %.3f ns" \
    $label $cells $sinks $shallow $deep $earliest $latest [expr {$sum / $sinks}]]
}

# Print skew, insertion delay and slack by corner
proc clock_report::summary {} {
  report_clock_skew -setup -digits 3
  report_clock_skew -hold -digits 3
  report_clock_latency -digits 3
  foreach corner {slow fast} {
    puts [format "clock_report: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
    }
  }
  puts "clock_report: $hold_cells hold buffers"
}

# Walk the scan_en tree and check that every scan enable pin lies behind a buffer
proc clock_report::scan_enable_tree {} {
  variable fanout_limit
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set level 0
  set buffers 0
  set enables 0
  set widest 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set widest [expr {max($widest, [loads $net])}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCE"} {
          if {$level == 0} {
            error "clock_report: [[$iterm getInst] getName] takes scan_en straight from the port"
          }
          incr enables
          continue
        }
        incr buffers
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
    incr level
  }
  puts "clock_report: scan_en reaches $enables scan enable pins through $buffers cells in [expr {$level - 1}] levels,\
    widest fanout $widest"
  if {$widest > $fanout_limit} {
    puts "clock_report: scan_en tree exceeds the fanout limit of $fanout_limit"
  }
}

# Walk the clk tree from its pin into the arrays that the probe reads
# Every buffer, inverter and clock gate is a tree cell, and every other load is a sink. The edge that
# follows the clk pin's rising edge is timed at each pin, so an inverter changes the edge that is read.
proc clock_report::walk {} {
  variable cell
  variable sink
  array unset cell
  array unset sink
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set box [$port getBBox]
  set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set queue [list [list [$port getNet] "" 0 0]]
  set roots {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent level parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set input "$name/[[$iterm getMTerm] getName]"
      set edge [expr {$parity % 2 ? "fall" : "rise"}]
      set arrival [get_property [get_pins $input] arrival_max_$edge]
      set slew [get_property [get_pins $input] slew_max_$edge]
      lassign [$inst getLocation] x y
      set point [list [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}] \
        [expr {($y + [[$inst getMaster] getHeight] / 2.0) / $dbu}]]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        set sink($input) [list $parent $level $parity $arrival $point [[$inst getMaster] isBlock]]
        if {$parent ne ""} {
          set children [dict get $cell($parent) sinks]
          dict set cell($parent) sinks [lappend children $input]
        }
        continue
      }
      set inverts [string match sg13g2_inv_* $master]
      set cell($name) [dict create master $master parent $parent level [expr {$level + 1}] parity $parity \
        arrival $arrival slew $slew point $point children {} sinks {} gate [regexp {gcp_} $master]]
      if {$parent eq ""} {
        lappend roots $name
      } else {
        set children [dict get $cell($parent) children]
        dict set cell($parent) children [lappend children $name]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $name [expr {$level + 1}] [expr {$parity + $inverts}]]
        }
      }
    }
  }
  return [list $roots $pin_point]
}

# Give the Manhattan distance between two points in microns
proc clock_report::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sort a tree cell by its loads
# A leaf drives registers or memories, a branch several tree cells, a repeater one tree cell more than
# 30 um away and a balance stage one within 30 um.
proc clock_report::kind {name} {
  variable cell
  set data $cell($name)
  if {[dict get $data gate]} {
    return gate
  }
  if {[llength [dict get $data sinks]] > 0 || [llength [dict get $data children]] == 0} {
    return leaf
  }
  if {[llength [dict get $data children]] > 1} {
    return branch
  }
  set child [lindex [dict get $data children] 0]
  if {[distance [dict get $data point] [dict get $cell($child) point]] > 30.0} {
    return repeater
  }
  return balance
}

# Print the figures of the clk tree: stages by kind, the root and its trunk, path lengths, masters by level,
# repeater spacing, clock gates and memories
# Arrivals are the late ones of the corner with the latest arrival, derates included.
proc clock_report::probe {stream} {
  variable cell
  variable sink
  lassign [walk] roots pin_point
  set kinds {repeater branch balance gate leaf}
  foreach name [array names cell] {
    dict set cell($name) kind [kind $name]
  }

  # Count the cells and sinks
  set registers 0
  set memories 0
  set odd 0
  set shallow ""
  set deep 0
  set sum 0.0
  foreach pin [array names sink] {
    lassign $sink($pin) parent level parity arrival point macro
    incr [expr {$macro ? "memories" : "registers"}]
    incr odd [expr {$parity % 2}]
    set shallow [expr {$shallow eq "" ? $level : min($shallow, $level)}]
    set deep [expr {max($deep, $level)}]
    set sum [expr {$sum + $arrival}]
  }
  set sinks [expr {$registers + $memories}]
  set mean [expr {$sum / $sinks}]
  set gates 0
  foreach name [array names cell] {
    incr gates [dict get $cell($name) gate]
  }
  puts $stream [format "clock_tree: %d cells (%d buffers and inverters, %d clock gates), %d sinks (%d registers, %d memories)" \
    [array size cell] [expr {[array size cell] - $gates}] $gates $sinks $registers $memories]
  puts $stream [format "clock_tree: %d to %d cells from the pin to a sink, mean arrival %.3f ns, %d sinks behind an odd count of inverters" \
    $shallow $deep $mean $odd]

  # Split each sink's arrival into the stages on its path
  foreach kind $kinds {
    set time($kind) 0.0
    set levels($kind) 0
    set cells($kind) 0
  }
  foreach name [array names cell] {
    incr cells([dict get $cell($name) kind])
  }
  set lengths {}
  set deepest ""
  foreach pin [array names sink] {
    lassign $sink($pin) name level parity next point
    if {$name eq ""} {
      continue
    }
    set length [distance [dict get $cell($name) point] $point]
    while {$name ne ""} {
      set data $cell($name)
      set kind [dict get $data kind]
      set parent [dict get $data parent]
      set start [expr {$parent eq "" ? 0.0 : [dict get $data arrival]}]
      set time($kind) [expr {$time($kind) + $next - $start}]
      incr levels($kind)
      set next $start
      if {$parent ne ""} {
        set length [expr {$length + [distance [dict get $data point] [dict get $cell($parent) point]]}]
      } else {
        set length [expr {$length + [distance [dict get $data point] $pin_point]}]
      }
      set name $parent
    }
    lappend lengths $length
    if {$deepest eq "" || $level > [lindex $deepest 0] || ($level == [lindex $deepest 0] && $length > [lindex $deepest 1])} {
      set deepest [list $level $length $pin [distance $point $pin_point]]
    }
  }
  set total 0.0
  foreach kind $kinds {
    set total [expr {$total + $time($kind) / $sinks}]
  }
  foreach kind $kinds {
    puts $stream [format "clock_tree: stage %-8s %5d cells, mean %.3f ns in %.1f levels, %4.1f%% of the arrival" $kind \
      $cells($kind) [expr {$time($kind) / $sinks}] [expr {double($levels($kind)) / $sinks}] \
      [expr {100.0 * $time($kind) / $sinks / $total}]]
  }
  puts $stream [format "clock_tree: stage total    %5d cells, mean %.3f ns" [array size cell] $total]
  set lengths [lsort -real $lengths]
  puts $stream [format "clock_tree: path length %.0f to %.0f um, mean %.0f um" [lindex $lengths 0] [lindex $lengths end] \
    [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]]
  lassign $deepest level length pin reach
  puts $stream [format "clock_tree: deepest path %d cells and %.0f um to %s, %.0f um from the pin" $level $length $pin $reach]

  # Follow the trunk from the root to the first cell that branches or drives sinks
  foreach root $roots {
    set data $cell($root)
    puts $stream [format "clock_tree: root %s %s at (%.1f, %.1f) um, %.0f um from the pin" $root [dict get $data master] \
      {*}[dict get $data point] [distance [dict get $data point] $pin_point]]
    set name $root
    set trunk {}
    while {[llength [dict get $cell($name) children]] == 1 && [llength [dict get $cell($name) sinks]] == 0} {
      set child [lindex [dict get $cell($name) children] 0]
      lappend trunk [dict get $cell($name) master] [distance [dict get $cell($name) point] [dict get $cell($child) point]]
      set name $child
    }
    set steps [lmap {master step} $trunk {format "%s %.0f" $master $step}]
    puts $stream [format "clock_tree: trunk of %d cells (%s), first branch %s at (%.1f, %.1f) um, reached at %.3f ns" \
      [expr {[llength $trunk] / 2}] [join $steps ", "] $name {*}[dict get $cell($name) point] [dict get $cell($name) arrival]]
  }

  # Count the masters of each level
  foreach name [array names cell] {
    dict incr by_level([dict get $cell($name) level]) [dict get $cell($name) master]
  }
  foreach level [lsort -integer [array names by_level]] {
    set counts [lmap {master count} [lsort -stride 2 -index 0 $by_level($level)] {format "%s %d" $master $count}]
    puts $stream "clock_tree: level $level [join $counts {, }]"
  }

  # Give the spacing, stage delay and slew of the repeaters by master
  foreach name [array names cell] {
    set data $cell($name)
    if {[dict get $data kind] ne "repeater"} {
      continue
    }
    set child $cell([lindex [dict get $data children] 0])
    lappend repeaters([dict get $data master]) [list [distance [dict get $data point] [dict get $child point]] \
      [expr {[dict get $child arrival] - [dict get $data arrival]}] [dict get $child slew]]
  }
  foreach master [lsort [array names repeaters]] {
    set rows $repeaters($master)
    set spacing [lsort -real -index 0 $rows]
    set delay [lsort -real -index 1 $rows]
    set slew [lsort -real -index 2 $rows]
    puts $stream [format "clock_tree: repeater %-16s %5d, spacing %.0f to %.0f um, stage %.3f to %.3f ns, slew up to %.3f ns" \
      $master [llength $rows] [lindex $spacing 0 0] [lindex $spacing end 0] [lindex $delay 0 1] [lindex $delay end 1] \
      [lindex $slew end 2]]
  }

  # Describe each clock gate and what lies below it
  foreach name [lsort [array names cell]] {
    set data $cell($name)
    if {![dict get $data gate]} {
      continue
    }
    set below 0
    set bottom 0
    set sinks_below 0
    set queue [list $name]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      set sinks_below [expr {$sinks_below + [llength [dict get $cell($current) sinks]]}]
      foreach child [dict get $cell($current) children] {
        incr below
        set bottom [expr {max($bottom, [dict get $cell($child) level] - [dict get $data level])}]
        lappend queue $child
      }
    }
    puts $stream [format "clock_tree: gate %s at (%.0f, %.0f) um, %d cells from the pin, reached at %.3f ns, %d cells in %d levels below, %d sinks" \
      $name {*}[dict get $data point] [dict get $data level] [dict get $data arrival] $below $bottom $sinks_below]
  }

  # Set the memory clock arrivals against the mean
  set leads {}
  foreach pin [array names sink] {
    if {[lindex $sink($pin) 5]} {
      lappend leads [expr {$mean - [lindex $sink($pin) 3]}]
    }
  }
  if {[llength $leads]} {
    set leads [lsort -real $leads]
    puts $stream [format "clock_tree: %d memory clocks %.3f to %.3f ns ahead of the mean" [llength $leads] \
      [lindex $leads 0] [lindex $leads end]]
  }
}
