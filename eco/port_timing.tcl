# Coefficient port timing at the ECO budgets

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(EXTRACTION_DIR) extraction.tcl]
source [file join $::env(ECO_DIR) port_geometry.tcl]
source [file join $::env(ECO_DIR) pin_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires at both corners
# The extraction procs run their extractor script from FLOW_DIR, so it is pointed at their own folder.
set ::env(FLOW_DIR) $::env(EXTRACTION_DIR)
set stem $::env(OBJECTS_DIR)/[file rootname [file tail $::env(PORT_TIMING_REPORT)]]
read_corner_parasitics $stem

# Read the ECO constraints on the built tree, then the parasitics again, which the output loads drop
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_corner_parasitics $stem 0

# Find the worst path of one group, check and corner
proc worst_path {direction ports check corner} {
  set paths [find_timing_paths -$direction $ports -path_delay $check -corner $corner -group_path_count 1 \
    -sort_by_slack]
  return [lindex $paths 0]
}

set groups [list \
  "coef_in inputs" from [get_ports -filter "direction == input" coef_in_*] \
  "coef_in outputs" to [get_ports -filter "direction == output" coef_in_*] \
  "coef_out inputs" from [get_ports -filter "direction == input" coef_out_*] \
  "coef_out outputs" to [get_ports -filter "direction == output" coef_out_*]]

# Report the worst setup and hold slack of every group
set stream [open $::env(PORT_TIMING_REPORT) w]
puts $stream "database $::env(ECO_INPUT_DB), constraints $::env(ECO_SDC)"
puts $stream "parasitics extracted, capacitance times 1.12 (slow) and 0.88 (fast), LEF resistances"
puts $stream [format "%-17s %-6s %-6s %8s  %-45s %-45s %9s" group check corner slack startpoint endpoint "length um"]
set worst [dict create]
foreach {label direction ports} $groups {
  dict set group_ports $label [list $direction $ports]
  foreach {check corner} {max slow min fast min slow} {
    set path [worst_path $direction $ports $check $corner]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set length [distance [pin_location $start] [pin_location $end]]
    set slack [get_property $path slack]
    puts $stream [format "%-17s %-6s %-6s %8.3f  %-45s %-45s %9.1f" $label [expr {$check eq "max" ? "setup" : "hold"}] \
      $corner $slack [get_full_name $start] [get_full_name $end] $length]
    dict set worst "$label $check $corner" $path
  }
}

# Estimate the coefficient-out paths with the pins on the north edge
# Each path keeps its measured slack and loses the buffered wire budget of 0.55 ns/mm on the length that
# the move adds between its register and its pin (a shorter distance gains it).
set wire_ns_per_um 0.00055
set plan [pin_plan::locations]
puts $stream ""
puts $stream "coef_out estimate with the planned north pins, [format %.3f [expr {$wire_ns_per_um * 1000}]] ns/mm of buffered wire"
puts $stream [format "%-22s %-45s %9s %9s %8s %8s" port register "base um" "ECO um" slack estimate]
set estimates {}
foreach name [pin_plan::ports] {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set path [worst_path from $port max slow]
    set register [get_property $path endpoint]
  } else {
    set path [worst_path to $port max slow]
    set register [get_property $path startpoint]
  }
  set base [distance [pin_location $port] [pin_location $register]]
  set eco [distance [dict get $plan $name] [pin_location $register]]
  set slack [get_property $path slack]
  set estimate [expr {$slack - $wire_ns_per_um * ($eco - $base)}]
  lappend estimates [list $name [get_full_name $register] $base $eco $slack $estimate]
}
set shown [lrange [lsort -real -index 5 $estimates] 0 9]
foreach row $estimates {
  if {[lindex $row 0] in {coef_out_ready coef_out_valid} && $row ni $shown} {
    lappend shown $row
  }
}
foreach row $shown {
  puts $stream [format "%-22s %-45s %9.1f %9.1f %8.3f %8.3f" {*}$row]
}
set missed_now 0
set missed_planned 0
foreach row $estimates {
  if {[lindex $row 4] < 0} {
    incr missed_now
  }
  if {[lindex $row 5] < 0} {
    incr missed_planned
  }
}
puts $stream "$missed_now coef_out ports miss setup at the east pins, $missed_planned by the estimate at the planned pins"
set planned [dict values $plan]
puts $stream [format "planned pins x %.2f to %.2f um, y %.2f um" [lindex $planned 0 0] [lindex $planned end 0] \
  [lindex $planned 0 1]]
close $stream

# Append the worst paths in full
foreach {key path} $worst {
  lassign [split $key] one two check corner
  lassign [dict get $group_ports "$one $two"] direction ports
  with_output_to_variable text {
    report_checks -$direction $ports -path_delay $check -corner $corner -group_path_count 1 \
      -fields {slew cap fanout} -digits 3
  }
  set stream [open $::env(PORT_TIMING_REPORT) a]
  puts $stream "\n==== $one $two, [expr {$check eq "max" ? "setup" : "hold"}] at $corner"
  puts $stream $text
  close $stream
}
puts "port_timing: wrote $::env(PORT_TIMING_REPORT)"
