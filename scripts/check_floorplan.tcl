# Layout target check

# Inputs come from the environment so that make can point at any stage's DEF
set def_file    $::env(CHECK_DEF)
set revision    [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
set need_chains [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 1}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]

# Targets of the specification
set target_utilization 66.0
set utilization_tolerance 0.5
set halo_um 10.0
set aspect_ratio 1.5
set coef_out_base_span_um 250.0
set chain_count 8
set signal_top_layer Metal5
set supply_top_layer TopMetal1

# Read the open items of this check from the pending list, keyed floorplan_NAME
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending_items {}
if {[file exists $pending_file]} {
  foreach line [split [read [open $pending_file]] "\n"] {
    if {[regexp {^floorplan_(\S+)\s} $line -> item]} {
      lappend pending_items $item
    }
  }
}

set failures 0
set open_items 0
proc report_result {ok name detail} {
  global failures open_items pending_items
  set listed [expr {[lsearch -exact $pending_items $name] >= 0}]
  if {$ok && $listed} {
    puts "FAIL $name: $detail, but floorplan_$name is still listed as pending"
    incr failures
  } elseif {$ok} {
    puts "PASS $name: $detail"
  } elseif {$listed} {
    puts "OPEN $name: $detail (listed as pending)"
    incr open_items
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read the views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $def_file
puts "INFO read $def_file (revision $revision)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Check the outline
set ratio [expr {$die_width / $die_height}]
report_result [expr {abs($ratio - $aspect_ratio) < 0.005}] outline \
  [format "die %.2f x %.2f um, ratio %.4f" $die_width $die_height $ratio]

# Sort instances into macros and standard cells
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type == "BLOCK"} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[string match "sg13g2_fill*" $name] || [string match "sg13g2_decap*" $name]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro_area 0.0
foreach macro $macros {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Check utilization: standard cells without fill plus macros, over the core
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.1f%% +/- %.1f)" \
    $utilization $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]

# Check the macro count
report_result [expr {[llength $macros] == 24}] macro_count "[llength $macros] macros"

# Check macro orientation by row: pins face the band's channel
set band_count 4
set north_strip_um 120.0
set core_y0 [expr {double([$core yMin]) / $dbu}]
set band_height [expr {([$core dy] / double($dbu) - $north_strip_um) / $band_count}]
set orientation_faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {int(floor(($centre_y - $core_y0) / $band_height))}]
  set in_band [expr {($centre_y - $core_y0) - $band * $band_height}]
  set expected [expr {$in_band < $band_height / 2.0 ? "MX" : "R0"}]
  if {[$macro getOrient] != $expected} {
    lappend orientation_faults "[$macro getName] [$macro getOrient] (expected $expected)"
  }
}
report_result [expr {[llength $orientation_faults] == 0}] macro_orientation \
  [expr {[llength $orientation_faults] == 0 ? "every macro faces its channel" : [join $orientation_faults "; "]}]

# Check the halos: no standard cell within the keep-out of a macro
set halo [expr {int($halo_um * $dbu)}]
set intrusions 0
set first_intrusion ""
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[$cell getPlacementStatus] == "NONE" || [$cell getPlacementStatus] == "UNPLACED"} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      incr intrusions
      if {$first_intrusion == ""} {
        set first_intrusion "[$cell getName] near [$macro getName]"
      }
    }
  }
}
report_result [expr {$intrusions == 0}] halos \
  [expr {$intrusions == 0 ? "no cell within $halo_um um of a macro" : "$intrusions cells inside a halo, first $first_intrusion"}]

# Find the edge that holds each pin
proc pin_edge {bterm die dbu} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        [list west [expr {$x - [$die xMin]}]] \
        [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] \
        [list north [expr {[$die yMax] - $y}]]]
      set nearest [lindex [lsort -integer -index 1 $distances] 0]
      lappend edges [list [lindex $nearest 0] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  return $edges
}

# Check pin sides
set macro_x_edges {}
foreach macro $macros {
  lappend macro_x_edges [expr {double([[$macro getBBox] xMin]) / $dbu}] [expr {double([[$macro getBBox] xMax]) / $dbu}]
}
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  incr pin_count
  set places [pin_edge $bterm $die $dbu]
  if {[llength $places] == 0} {
    lappend pin_faults "$name unplaced"
    continue
  }
  lassign [lindex $places 0] edge x y
  if {[string match "coef_in_*" $name]} {
    set expected south
  } elseif {[string match "coef_out_*" $name]} {
    set expected [expr {$revision == "eco" ? "north" : "east"}]
  } else {
    set expected west
  }
  if {$edge != $expected} {
    lappend pin_faults "$name on $edge (expected $expected)"
    continue
  }
  if {[string match "coef_out_*" $name] && $revision == "base" && $y < $die_height - $coef_out_base_span_um} {
    lappend pin_faults [format "%s at y %.1f, below the northernmost %.0f um" $name $y $coef_out_base_span_um]
  }
  if {[string match "coef_out_*" $name] && $revision == "eco" && $x > $die_width / 2.0} {
    lappend pin_faults [format "%s at x %.1f, east of the north edge's west half" $name $x]
  }
}
report_result [expr {[llength $pin_faults] == 0}] pin_sides \
  [expr {[llength $pin_faults] == 0 ? "$pin_count signal pins on their sides" : "[llength $pin_faults] faults, first [lrange $pin_faults 0 2]"}]

# Check the supply grid layers: straps on Metal5 and TopMetal1, nothing above
set top_faults 0
set topmetal1_straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer == "NULL" || $layer == ""} {
        continue
      }
      set layer_name [$layer getName]
      if {$layer_name == "TopMetal2"} {
        incr top_faults
      }
      if {$layer_name == $supply_top_layer && [$sbox getDY] > [$sbox getDX]} {
        incr topmetal1_straps
      }
    }
  }
}
report_result [expr {$top_faults == 0 && $topmetal1_straps > 0}] supply_layers \
  "$topmetal1_straps vertical $supply_top_layer strap shapes, $top_faults shapes on TopMetal2"

# Check the routing layers that the flow is given
set config_text [read [open $config_file]]
set max_layer ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> max_layer
report_result [expr {$max_layer == $signal_top_layer}] routing_layers "MAX_ROUTING_LAYER = '$max_layer' in $config_file"
# Count signal wiring above the top signal layer in the DEF's routed nets
set signal_above 0
set stream [open $def_file]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets && [string match "*TopMetal*" $line]} {
    incr signal_above
  }
}
close $stream
report_result [expr {$signal_above == 0}] signal_layers "$signal_above routed segments of signal nets above $signal_top_layer"

# Check that a routed layout leaves no signal net without wires
set routed_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] == "NULL" || [$net getWire] == ""} {
    lappend unrouted [$net getName]
  } else {
    incr routed_nets
  }
}
if {$routed_nets == 0} {
  puts "SKIP routed_nets: the layout is not routed at this stage"
} else {
  report_result [expr {[llength $unrouted] == 0}] routed_nets \
    [expr {[llength $unrouted] == 0 ? "$routed_nets signal nets routed" : "[llength $unrouted] nets without wires, first [lrange $unrouted 0 2]"}]
}

# Tell whether a net leads on to a scan input or the chain's output port
proc chain_continues {net end_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] == $end_name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "sg13g2_sdf*" $master_name] && $pin == "SCD"} {
      return 1
    }
    if {[string match "sg13g2_inv*" $master_name] && $pin == "A"} {
      if {[chain_continues [[[$iterm getInst] findITerm Y] getNet] $end_name]} {
        return 1
      }
    } elseif {([string match "sg13g2_buf*" $master_name] || [string match "sg13g2_dlygate*" $master_name]) && $pin == "A"} {
      if {[chain_continues [[[$iterm getInst] findITerm X] getNet] $end_name]} {
        return 1
      }
    }
  }
  return 0
}

# Follow one scan chain from its input port to its output port
proc follow_chain {block start_net end_name} {
  set flops {}
  set net $start_net
  set visited 0
  while {$visited < 1000000} {
    incr visited
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == $end_name} {
        return [list ok $flops]
      }
    }
    set next ""
    set buffer_next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "sg13g2_sdf*" $master_name] && $pin == "SCD"} {
        lappend flops $inst
        set next [[$inst findITerm Q] getNet]
        break
      }
      if {([string match "sg13g2_buf*" $master_name] || [string match "sg13g2_dlygate*" $master_name]) && $pin == "A"} {
        lappend buffer_next [[$inst findITerm X] getNet]
      }
      if {[string match "sg13g2_inv*" $master_name] && $pin == "A"} {
        lappend buffer_next [[$inst findITerm Y] getNet]
      }
    }
    # Follow a buffer only where no scan input hangs on the net itself
    if {$next == ""} {
      foreach candidate $buffer_next {
        if {[chain_continues $candidate $end_name]} {
          set next $candidate
          break
        }
      }
    }
    if {$next == "" || $next == "NULL"} {
      return [list broken $flops]
    }
    set net $next
  }
  return [list loop $flops]
}

# Check the chains
if {$need_chains} {
  set scan_flops 0
  foreach inst $cells {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set lengths {}
  set chain_faults {}
  set chained 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    if {$in_bterm == "NULL" || $in_bterm == ""} {
      lappend chain_faults "scan_in\[$index\] missing"
      continue
    }
    lassign [follow_chain $block [$in_bterm getNet] "scan_out\[$index\]"] state flops
    lappend lengths [llength $flops]
    incr chained [llength $flops]
    if {$state != "ok"} {
      lappend chain_faults "chain $index $state after [llength $flops] flops"
      continue
    }
    set last [lindex $flops end]
    if {[regexp {u_(core|axi)_reset.*stage(\\?\[|_)0} [$last getName]]} {
      lappend chain_faults "chain $index ends on synchronizer first stage [$last getName]"
    }
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  if {$spread > 1} {
    lappend chain_faults "lengths $lengths are not balanced"
  }
  if {$chained != $scan_flops} {
    lappend chain_faults "$chained flops in chains against $scan_flops scan flops"
  }
  report_result [expr {[llength $chain_faults] == 0}] scan_chains \
    [expr {[llength $chain_faults] == 0 ? "$chain_count chains of $lengths flops" : [join $chain_faults "; "]}]
} else {
  puts "SKIP scan_chains: not stitched at this stage"
}

# Give the verdict
if {$failures > 0} {
  puts "CHECK FAIL: $failures targets missed"
  exit 1
}
if {$open_items > 0} {
  puts "CHECK OPEN: $open_items targets missed and listed as pending"
  exit 0
}
puts "CHECK PASS"
exit 0
