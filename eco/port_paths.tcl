# Coefficient port paths

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_PATHS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(EXTRACTION_DIR) extraction.tcl]
source [file join $::env(ECO_DIR) port_geometry.tcl]
source [file join $::env(FLOW_DIR) floorplan.tcl]
set regions [lrange [plan::regions] 1 end]

# Extract the routed wires at both corners
# The extraction procs run their extractor script from FLOW_DIR, so it is pointed at their own folder.
set ::env(FLOW_DIR) $::env(EXTRACTION_DIR)
set stem $::env(OBJECTS_DIR)/[file rootname [file tail $::env(PORT_PATHS_REPORT)]]
read_corner_parasitics $stem

# Read the revision's constraints on the built tree, then the parasitics again, which the output loads drop
set ::clock_tree_built 1
read_sdc $::env(PORT_PATHS_SDC)
read_corner_parasitics $stem 0
puts "port_paths: timed $::env(PORT_PATHS_DB) with $::env(PORT_PATHS_SDC)"

# Take the period and the coefficient budgets that the constraints set
set period [get_property [get_clocks clk] period]
set budgets [dict create coef_in_ $::coefficient_in_budget coef_out_ $::coefficient_out_budget]

# Find the database net on a port's pin or a cell's pin
proc db_net {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    return [[$block findBTerm [get_full_name $pin]] getNet]
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  return [[$inst findITerm [get_property $pin name]] getNet]
}

# Name the floorplan region that holds a point, the narrowest first
proc region {point} {
  lassign $point x y
  foreach entry $::regions {
    lassign $entry name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return outside
}

# Give the register instance at the far end of a port path
proc register_of {path direction} {
  set pin [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
  return [get_full_name [get_property $pin instance]]
}

# Take a path apart into its cells, wires and delays
# Consecutive points on one cell are a cell arc and points on two cells a wire. Buffers, inverters and delay
# cells count as buffers, every other combinational cell as logic. What the period leaves after the budget,
# the data path, the flop's own arc and the slack goes to the clock: the uncertainty and the register's clock
# offset from the mean arrival that the budget counts from, and on an input the driving cell's delay.
proc path_facts {path port budget} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set facts [dict create buffers 0 logic 0 wire_ns 0.0 buffer_ns 0.0 logic_ns 0.0 hops 0.0 routed 0.0 unrouted 0]
  set points [get_property $path points]
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous last_pin last_arrival
      set delay [expr {$arrival - $last_arrival}]
      set same_cell [expr {![get_property $pin is_port] && ![get_property $last_pin is_port]
        && [get_full_name [get_property $pin instance]] eq [get_full_name [get_property $last_pin instance]]}]
      if {$same_cell} {
        set cell [get_property $pin instance]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          dict incr facts buffers
          dict set facts buffer_ns [expr {[dict get $facts buffer_ns] + $delay}]
        } else {
          dict incr facts logic
          dict set facts logic_ns [expr {[dict get $facts logic_ns] + $delay}]
        }
      } else {
        dict set facts wire_ns [expr {[dict get $facts wire_ns] + $delay}]
        dict set facts hops [expr {[dict get $facts hops] + [distance [pin_location $last_pin] [pin_location $pin]]}]
        set net [db_net $last_pin]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
          dict incr facts unrouted
        } else {
          dict set facts routed [expr {[dict get $facts routed] + [[$net getWire] getLength] / double($dbu)}]
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]

  # Take the flop's own arc, its library setup or its clock to output
  if {[get_property $start is_port]} {
    set register $end
    with_output_to_variable text {
      report_checks -from $port -to $end -path_delay max -corner slow -digits 4
    }
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup]} {
      error "port_paths: no setup time on the path to [get_full_name $end]"
    }
    set flop [expr {abs($setup)}]
  } else {
    set register $start
    set clock_pin [get_pins -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
    set flop [expr {[get_property [lindex $points 0] arrival] - [get_property $clock_pin arrival_max_rise]}]
  }

  set datapath [expr {[dict get $facts wire_ns] + [dict get $facts buffer_ns] + [dict get $facts logic_ns]}]
  set slack [get_property $path slack]
  dict set facts register [get_full_name [get_property $register instance]]
  dict set facts place [pin_location $register]
  dict set facts distance [distance [pin_location $start] [pin_location $end]]
  dict set facts slack $slack
  dict set facts datapath $datapath
  dict set facts flop $flop
  dict set facts clock [expr {$::period - $budget - $datapath - $flop - $slack}]
  return $facts
}

# Find the paths of one port at the slow corner, one for each register at its far end
proc port_paths {port direction} {
  if {$direction eq "from"} {
    set paths [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 2000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay max -corner slow -group_path_count 2000 \
      -endpoint_path_count 2000 -unique_paths_to_endpoint -sort_by_slack]
  }
  set kept {}
  set seen [dict create]
  foreach path $paths {
    set register [register_of $path $direction]
    if {![dict exists $seen $register]} {
      dict set seen $register 1
      lappend kept $path
    }
  }
  return $kept
}

# Give a port's name without its bit
proc bus_of {name} {
  regsub {\[[0-9]+\]$} $name {[*]} bus
  return $bus
}

# Collect every port path, by port, in the order of the specification
set inputs [list coef_in_valid coef_in_data* coef_out_ready]
set outputs [list coef_in_ready coef_out_valid coef_out_data*]
set rows {}
set fanouts [dict create]
foreach {direction names} [list from $inputs to $outputs] {
  foreach name $names {
    foreach port_name [lsort -dictionary [lmap port [get_ports $name] {get_full_name $port}]] {
      set port [get_ports $port_name]
      set budget [dict get $budgets [expr {[string match coef_in_* $port_name] ? "coef_in_" : "coef_out_"}]]
      set paths [port_paths $port $direction]
      if {[llength $paths] == 0} {
        error "port_paths: $port_name has no constrained path"
      }
      set facts [path_facts [lindex $paths 0] $port $budget]
      dict set facts port $port_name
      dict set facts bus [bus_of $port_name]
      dict set facts direction $direction
      dict set facts registers [llength $paths]
      lappend rows $facts
      if {[llength $paths] > 1} {
        set ends {}
        foreach path $paths {
          lappend ends [list [register_of $path $direction] [get_property $path slack] \
            [dict get [path_facts $path $port $budget] logic] [distance [pin_location $port] \
            [pin_location [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]]]]
        }
        dict set fanouts $port_name $ends
      }
    }
  }
  puts "port_paths: traced the [expr {$direction eq "from" ? "inputs" : "outputs"}]"
}

# Format one summary line
proc row_line {label facts} {
  set place [dict get $facts place]
  return [format "%-22s %-48s %-18s %4d %4d %4d %4d %7.0f %7.0f %7.0f %7.3f %6.3f %6.3f %6.3f %6.3f %6.3f" $label \
    [dict get $facts register] [region $place] [dict get $facts registers] \
    [expr {[dict get $facts buffers] + [dict get $facts logic]}] [dict get $facts buffers] [dict get $facts logic] \
    [dict get $facts distance] [dict get $facts hops] [dict get $facts routed] [dict get $facts slack] \
    [dict get $facts wire_ns] [dict get $facts buffer_ns] [dict get $facts logic_ns] [dict get $facts flop] \
    [dict get $facts clock]]
}

set header [format "%-22s %-48s %-18s %4s %4s %4s %4s %7s %7s %7s %7s %6s %6s %6s %6s %6s" port "register of the worst path" \
  region regs deep buf gate "pin um" "hops um" "wire um" slack wire buffer logic flop clock]

# Write the summary by port, with the worst bit and the range of each bus
set stream [open $::env(PORT_PATHS_REPORT) w]
puts $stream "database $::env(PORT_PATHS_DB), constraints $::env(PORT_PATHS_SDC)"
puts $stream "setup at the slow corner, parasitics extracted, capacitance times 1.12, LEF resistances"
puts $stream [format "budgets coef_in %.2f ns, coef_out %.2f ns, period %.3f ns" $::coefficient_in_budget \
  $::coefficient_out_budget $period]
puts $stream "regs: registers at the far end; deep, buf, gate: cells on the worst path, buffers and inverters, logic"
puts $stream "pin um: pin to register; hops um: cell to cell along the path; wire um: routed length of its nets"
puts $stream "slack, wire, buffer, logic, flop, clock (ns): flop is the setup or clock to output, clock the uncertainty,"
puts $stream "  the register's clock offset from the mean arrival and an input's driving cell"
set unrouted [tcl::mathop::+ {*}[lmap facts $rows {dict get $facts unrouted}]]
puts $stream "nets without routed wires on the worst paths: $unrouted"
puts $stream $header
set buses [dict create]
foreach facts $rows {
  dict lappend buses [dict get $facts bus] $facts
}
dict for {bus members} $buses {
  set worst [lindex [lsort -real -index 1 [lmap facts $members {list $facts [dict get $facts slack]}]] 0 0]
  if {[llength $members] == 1} {
    puts $stream [row_line $bus $worst]
    continue
  }
  puts $stream [row_line [dict get $worst port] $worst]
  set range {}
  foreach key {registers deep buffers logic distance hops routed slack} {
    set values [lmap facts $members {
      expr {$key eq "deep" ? [dict get $facts buffers] + [dict get $facts logic] : [dict get $facts $key]}}]
    dict set range $key [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $stream [format "%-22s %-67s %4s %4s %4s %4s %7s %7s %7s %16s" "  $bus range" "" \
    [join [dict get $range registers] -] [join [dict get $range deep] -] [join [dict get $range buffers] -] \
    [join [lmap value [dict get $range logic] {format %d $value}] -] \
    [join [lmap value [dict get $range distance] {format %.0f $value}] -] \
    [join [lmap value [dict get $range hops] {format %.0f $value}] -] \
    [join [lmap value [dict get $range routed] {format %.0f $value}] -] \
    [join [lmap value [dict get $range slack] {format %.3f $value}] " to "]]
}
puts $stream ""

# List the registers of every port that reaches more than one, by register name and then each
dict for {port_name ends} $fanouts {
  puts $stream "$port_name reaches [llength $ends] registers"
  set groups [dict create]
  foreach end $ends {
    regsub {\[[0-9]+\](\$[^ ]*)?$} [lindex $end 0] {[*]} group
    regsub {\$[^ ]*$} $group {} group
    dict lappend groups $group $end
  }
  dict for {group members} $groups {
    set slacks [lmap end $members {lindex $end 1}]
    set gates [lmap end $members {lindex $end 2}]
    puts $stream [format "  %-50s %4d   slack %7.3f to %7.3f   gates %d to %d" $group [llength $members] \
      [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks] \
      [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
  }
  puts $stream [format "  %-60s %8s %6s %8s" register slack gates "pin um"]
  foreach end $ends {
    puts $stream [format "  %-60s %8.3f %6d %8.0f" {*}$end]
  }
  puts $stream ""
}

# List every bit of the buses
puts $stream "every port"
puts $stream $header
foreach facts $rows {
  puts $stream [row_line [dict get $facts port] $facts]
}
close $stream

# Append the worst path of each port or bus in full
dict for {bus members} $buses {
  set worst [lindex [lsort -real -index 1 [lmap facts $members {list $facts [dict get $facts slack]}]] 0 0]
  set port [get_ports [dict get $worst port]]
  with_output_to_variable text {
    report_checks -[dict get $worst direction] $port -path_delay max -corner slow -group_path_count 1 \
      -fields {slew cap fanout} -digits 3
  }
  set stream [open $::env(PORT_PATHS_REPORT) a]
  puts $stream "\n==== [dict get $worst port], worst of $bus"
  puts $stream $text
  close $stream
}
puts "port_paths: wrote $::env(PORT_PATHS_REPORT)"
