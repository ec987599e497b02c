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
