# Block abstract and supply netlist

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Block every layer in use over the whole die, as the stock abstract does
set written $::env(HANDOFF_LEF).written
write_abstract_lef -bloat_occupied_layers $written

# Sum the gate and diffusion areas that each signal pin's net meets inside the block
# A cell pin may list its area on several layers, so take its largest entry.
proc largest_area {entries} {
  set area 0.0
  foreach entry $entries {
    set area [expr {max($area, [lindex $entry 0])}]
  }
  return $area
}

set expected [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm hasDefaultAntennaModel]} {
      set gate [expr {$gate + [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
    }
    set diffusion [expr {$diffusion + [largest_area [$mterm getDiffArea]]}]
  }
  dict set expected [$bterm getName] [list [$bterm getIoType] $gate $diffusion]
}

# Read the pins of the written abstract
set stream [open $written]
set lines [split [read -nonewline $stream] "\n"]
close $stream

# Check each pin's antenna statements against the sums, and add the ones that the writer leaves out
# The writer omits the gate area where the pin's net meets no gate, so such an input gets an explicit 0.
set output {}
set pin ""
set body {}
set added_gate {}
set added_diffusion {}
set differing {}
set checked 0
foreach line $lines {
  if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> name] && [dict exists $expected $name]} {
    set pin $name
    set body [list $line]
    continue
  }
  if {$pin eq ""} {
    lappend output $line
    continue
  }
  if {$line ne "  END $pin"} {
    lappend body $line
    continue
  }

  # Compare the written areas with the sums
  lassign [dict get $expected $pin] direction gate diffusion
  set written_gate 0.0
  set written_diffusion 0.0
  set has_gate 0
  set has_diffusion 0
  foreach statement $body {
    if {[regexp {^\s*ANTENNAGATEAREA (\S+)} $statement -> area]} {
      set written_gate [expr {$written_gate + $area}]
      set has_gate 1
    }
    if {[regexp {^\s*ANTENNADIFFAREA (\S+)} $statement -> area]} {
      set written_diffusion [expr {$written_diffusion + $area}]
      set has_diffusion 1
    }
  }
  if {abs($written_gate - $gate) > 1e-4 || abs($written_diffusion - $diffusion) > 1e-4} {
    lappend differing [format "%s (gate %.4f written, %.4f summed; diffusion %.4f written, %.4f summed)" \
      $pin $written_gate $gate $written_diffusion $diffusion]
  }
  incr checked

  # Add a missing diffusion area ahead of the oxide model, and a missing gate area under it
  set needs_gate [expr {!$has_gate && ($direction in {INPUT INOUT} || $gate > 0)}]
  set needs_diffusion [expr {!$has_diffusion && ($direction in {OUTPUT INOUT} || $diffusion > 0)}]
  set model [lsearch -regexp $body {^\s*ANTENNAMODEL }]
  set port [lsearch -regexp $body {^\s*PORT$}]
  if {$port < 0} {
    set port [llength $body]
  }
  if {$needs_gate} {
    if {$model >= 0} {
      set body [linsert $body [expr {$model + 1}] [format "    ANTENNAGATEAREA %.6f ;" $gate]]
      incr port
    } else {
      set body [linsert $body $port "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.6f ;" $gate]]
    }
    lappend added_gate $pin
  }
  if {$needs_diffusion} {
    set body [linsert $body [expr {$model >= 0 ? $model : $port}] [format "    ANTENNADIFFAREA %.6f ;" $diffusion]]
    lappend added_diffusion $pin
  }
  lappend output {*}$body $line
  set pin ""
}

set signal_pins [dict size $expected]
puts "handoff_abstract: antenna areas of $checked of $signal_pins signal pins checked against the cells' LEF data,\
  [llength $differing] differing"
foreach {area pins} [list gate $added_gate diffusion $added_diffusion] {
  if {[llength $pins]} {
    puts "handoff_abstract: $area area added on [llength $pins] pins ([join $pins {, }])"
  }
}
if {$checked != $signal_pins || [llength $differing] > 0} {
  foreach pin [lrange $differing 0 9] {
    puts "handoff_abstract: differs $pin"
  }
  error "handoff_abstract: the abstract's antenna areas do not match the block's nets"
}

# Write the completed abstract
set stream [open $::env(HANDOFF_LEF) w]
puts $stream [join $output "\n"]
close $stream
file delete $written
puts "handoff_abstract: wrote $::env(HANDOFF_LEF)"

# Write the netlist with supply connections, leaving out the cells that the flow's netlist leaves out
write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $::env(HANDOFF_POWER_NETLIST)
puts "handoff_abstract: wrote $::env(HANDOFF_POWER_NETLIST)"
