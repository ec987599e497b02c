# Hand-off view check

source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
set check $::env(HANDOFF_CHECK)

set failures 0
proc report_result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# List the first few names of a finding
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown ...
  }
  return " ([join $shown {, }])"
}

# Read the kit's technology, cells and memory
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Link a netlist of the block against the cell and memory libraries of both corners
proc link_block {netlist} {
  global design
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_verilog $netlist
  set linked [expr {![catch {link_design $design} message]}]
  set block [ord::get_db_block]
  if {!$linked || $block eq "NULL"} {
    report_result 0 link "[file tail $netlist] does not link: $message"
    return 0
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set corner_count [llength $::env(CORNERS)]
  set missing {}
  foreach master [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$master]] < $corner_count} {
      lappend missing $master
    }
  }
  report_result [expr {[llength $missing] == 0}] link \
    "[file tail $netlist]: [llength [$block getInsts]] instances of [dict size $masters] cells,\
     [llength $missing] cells without a library in every corner[examples $missing]"
  return 1
}

# Read back the views that the check names
set revision $::env(FLOW_VARIANT)
switch $check {
  views {
    # Read the abstract, or the copy that a fault run names
    set lef_file [expr {[info exists ::env(HANDOFF_CHECK_LEF)] ? $::env(HANDOFF_CHECK_LEF) : "$views/$design.lef"}]
    read_lef $lef_file
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      report_result 0 lef "[file tail $lef_file] holds no macro $design"
      puts "CHECK FAIL"
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    report_result [expr {[$master getType] eq "BLOCK"}] lef \
      "macro $design, class [$master getType], [expr {[$master getWidth] / double($dbu)}] x\
       [expr {[$master getHeight] / double($dbu)}] um"

    # Check that every signal pin has a shape on a routing layer
    set signal_pins [dict create]
    set pins_without_shape {}
    set supply_layers [dict create]
    foreach term [$master getMTerms] {
      set layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
          }
        }
      }
      set type [$term getSigType]
      if {$type in {POWER GROUND}} {
        dict set supply_layers [$term getName] [list $type [lsort -unique $layers]]
      } else {
        dict set signal_pins [$term getName] [string tolower [$term getIoType]]
        if {[llength $layers] == 0} {
          lappend pins_without_shape [$term getName]
        }
      }
    }
    report_result [expr {[dict size $signal_pins] > 0 && [llength $pins_without_shape] == 0}] lef_pins \
      "[dict size $signal_pins] signal pins,\
       [llength $pins_without_shape] without a routing shape[examples $pins_without_shape]"

    # Check that every signal pin carries its antenna area: gate area on an input, diffusion area on an output
    set with_gate 0
    set with_diffusion 0
    set without_area {}
    set no_gate_inside {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      set gate_areas [expr {[$term hasDefaultAntennaModel] ? [[$term getDefaultAntennaModel] getGateArea] : {}}]
      set diffusion_areas [$term getDiffArea]
      set direction [$term getIoType]
      set missing {}
      if {$direction in {INPUT INOUT}} {
        if {[llength $gate_areas] == 0} {
          lappend missing gate
        } elseif {[lindex $gate_areas 0 0] == 0} {
          lappend no_gate_inside [$term getName]
        }
      }
      if {$direction in {OUTPUT INOUT} && [llength $diffusion_areas] == 0} {
        lappend missing diffusion
      }
      if {[llength $missing]} {
        lappend without_area "[$term getName] [join $missing { and }]"
      }
      incr with_gate [expr {[llength $gate_areas] > 0}]
      incr with_diffusion [expr {[llength $diffusion_areas] > 0}]
    }
    report_result [expr {[dict size $signal_pins] > 0 && [llength $without_area] == 0}] lef_antenna \
      "$with_gate pins with gate area, $with_diffusion with diffusion area,\
       [llength $without_area] without the area of their direction[examples $without_area]"
    if {[llength $no_gate_inside]} {
      puts "INFO lef_antenna: gate area 0 on [llength $no_gate_inside] inputs that meet no gate inside the\
        block[examples $no_gate_inside]"
    }

    # Check the supply pins on the grid's top layer
    foreach {name type} {VDD POWER VSS GROUND} {
      set found [dict exists $supply_layers $name]
      set detail [expr {$found ? [dict get $supply_layers $name] : "missing"}]
      report_result [expr {$found && [lindex $detail 0] eq $type && "TopMetal1" in [lindex $detail 1]}] \
        lef_supply "$name $detail"
    }

    # Check the obstructions
    set blocked {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend blocked [$layer getName]
      }
    }
    set blocked [lsort -unique $blocked]
    report_result [expr {[llength $blocked] > 0}] lef_obstructions "layers $blocked"

    # Read each timing model into its own corner and match its ports to the abstract's pins
    define_corners slow fast
    foreach corner {slow fast} {
      set lib_file $views/${design}_$corner.lib
      set library ${design}_${revision}_$corner
      if {[catch {read_liberty -corner $corner $lib_file} message]} {
        report_result 0 liberty_$corner "[file tail $lib_file] does not read: $message"
        continue
      }
      set ports [dict create]
      foreach lib_pin [get_lib_pins -quiet $library/$design/*] {
        dict set ports [get_name $lib_pin] [get_property $lib_pin direction]
      }
      set mismatches {}
      foreach pin [lsort -unique [concat [dict keys $signal_pins] [dict keys $ports]]] {
        set lef_direction [expr {[dict exists $signal_pins $pin] ? [dict get $signal_pins $pin] : "none"}]
        set lib_direction [expr {[dict exists $ports $pin] ? [dict get $ports $pin] : "none"}]
        if {$lef_direction ne $lib_direction} {
          lappend mismatches "$pin ($lef_direction/$lib_direction)"
        }
      }
      report_result [expr {[dict size $ports] > 0 && [llength $mismatches] == 0}] liberty_$corner \
        "library $library, cell $design with [dict size $ports] ports, [llength $mismatches] differing from\
         the abstract[examples $mismatches]"
    }

    # Write a top that holds the block alone, with every pin on a port of the same name
    set buses [dict create]
    foreach pin [dict keys $signal_pins] {
      if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> bus bit]} {
        set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit + 1) : $bit + 1}]
        dict set buses $bus [list [dict get $signal_pins $pin] $width]
      } else {
        dict set buses $pin [list [dict get $signal_pins $pin] 0]
      }
    }
    set top ${design}_top
    set wrapper $::env(HANDOFF_WORK)/$top.v
    set stream [open $wrapper w]
    puts $stream "module $top ([join [dict keys $buses] {, }]);"
    dict for {port shape} $buses {
      lassign $shape direction width
      puts $stream "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$port;"
    }
    puts $stream "  $design u_block ([join [lmap port [dict keys $buses] {format ".%s(%s)" $port $port}] {, }]);"
    puts $stream "endmodule"
    close $stream

    # Link the top against the abstract and both models
    read_verilog $wrapper
    set linked [expr {![catch {link_design $top} message]}]
    set block [ord::get_db_block]
    set unconnected 0
    if {$linked && $block ne "NULL"} {
      foreach term [[lindex [$block getInsts] 0] getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] eq "NULL"} {
          incr unconnected
        }
      }
    }
    report_result [expr {$linked && $unconnected == 0}] link_top \
      "$top with $design u_block, [expr {$linked ? "$unconnected block pins unconnected" : $message}]"

    # Time the block's arcs against a probe clock in each corner
    if {$linked} {
      set probe_period 20.0
      create_clock -name probe -period $probe_period [get_ports clk]
      set_propagated_clock [all_clocks]
      set_input_delay 0 -clock probe [all_inputs -no_clocks]
      set_output_delay 0 -clock probe [all_outputs]
      foreach corner {slow fast} {
        set longest($corner) [expr {$probe_period - [worst_slack -max -corner $corner]}]
      }
      report_result [expr {$longest(fast) < $longest(slow) && $longest(slow) < $probe_period}] corner_arcs \
        [format "longest setup or clock-to-output arc %.3f ns slow, %.3f ns fast" $longest(slow) $longest(fast)]
    }
  }
  netlist_func -
  netlist_shift {
    # Link the block's own netlist with its parasitics
    set mode [string range $check [string length netlist_] end]
    if {![link_block $views/$design.v]} {
      puts "CHECK FAIL"
      exit 1
    }
    set block [ord::get_db_block]
    set count [open $::env(HANDOFF_WORK)/instances_$mode.txt w]
    puts $count [llength [$block getInsts]]
    close $count
    foreach corner {slow fast} {
      set spef_file $views/${design}_$corner.spef
      set read [expr {![catch {read_spef -corner $corner $spef_file} message]}]
      report_result $read spef_$corner "[file tail $spef_file] [expr {$read ? "read" : "does not read: $message"}]"
    }

    # Accept drivers without parasitics only where their net has no load, because such a net has no wire
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unloaded 0
    set loaded {}
    foreach line [split $annotation "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
      }
      set driver [get_pins -quiet $name]
      if {$driver eq ""} {
        set driver [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $driver]
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      if {$loads} {
        lappend loaded $name
      } else {
        incr unloaded
      }
    }
    set partial [expr {[regexp {Found (\d+) partially} $annotation -> found] ? $found : -1}]
    report_result [expr {[llength $loaded] == 0 && $partial == 0}] spef_nets \
      "[llength [$block getNets]] nets, drivers without parasitics: $unloaded unloaded,\
       [llength $loaded] loaded[examples $loaded], $partial in part"

    # Read the mode's constraints on the built tree, where a warning is a constraint that matches nothing
    set sdc_file $views/${design}_$mode.sdc
    set ::clock_tree_built 1
    with_output_to_variable sdc_output {set read [expr {![catch {read_sdc $sdc_file} message]}]}
    puts -nonewline $sdc_output
    set warnings [regexp -all -line {^\[WARNING} $sdc_output]
    set clocks [expr {$read ? [lmap clock [all_clocks] {get_name $clock}] : {}}]
    report_result [expr {$read && $warnings == 0 && [llength $clocks] > 0}] sdc_$mode \
      "[file tail $sdc_file] [expr {$read ? "read with $warnings warnings, clocks $clocks" : "unread: $message"}]"
    if {$read} {
      puts [format "INFO %s mode: slow setup wns %.3f ns, fast hold wns %.3f ns, slow hold wns %.3f ns" \
        $mode [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
    }
  }
  power_netlist {
    # Link the netlist with supply connections
    if {![link_block $views/${design}_pg.v]} {
      puts "CHECK FAIL"
      exit 1
    }
    set block [ord::get_db_block]
    set expected [string trim [read [open $::env(HANDOFF_WORK)/instances_func.txt]]]
    set instances [llength [$block getInsts]]
    report_result [expr {$instances == $expected}] power_instances \
      "$instances instances, $expected in the netlist without supplies"

    # Check that every cell and macro has its supply pins on VDD and VSS
    set ports [lmap name {VDD VSS} {expr {[$block findBTerm $name] ne "NULL"}}]
    set supply_pins 0
    set loose 0
    foreach inst [$block getInsts] {
      foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          incr supply_pins
          set net [$term getNet]
          if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            incr loose
          }
        }
      }
    }
    report_result [expr {$ports eq {1 1} && $supply_pins > 0 && $loose == 0}] power_pins \
      "supply ports VDD and VSS [expr {$ports eq {1 1} ? "present" : "missing"}],\
       $loose of $supply_pins supply pins not on their supply"
  }
  default {
    error "handoff_check: check $check unknown"
  }
}

if {$failures} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
