# Scan chain stitching

set chains 8
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the port registers of both coefficient ports into their regions
# Global placement may leave them outside, and detailed placement then legalizes them inside the region.
foreach name {coefficient_out_port coefficient_in_port} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "scan_stitch: region $name is missing"
  }
  set fence [lindex [$region getBoundaries] 0]
  set moved 0
  foreach inst [$region getRegionInsts] {
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - [$box getDX])}]
    set y [expr {min(max([$box yMin], [$fence yMin]), [$fence yMax] - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "scan_stitch: moved $moved of [llength [$region getRegionInsts]] registers into region $name"
}

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: only $count scan flops found"
}
puts "scan_stitch: $count scan flops into $chains chains"

# Cut the die into stripes of equal flop counts, south to north
set flops [lsort -integer -index 2 $flops]
set stripes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  lappend stripes [lrange $flops $first $last]
}

# Order each stripe east and back west in an even number of lanes, so that it starts and ends at the west edge
proc serpentine {stripe} {
  set stripe [lsort -integer -index 2 $stripe]
  set height [expr {[lindex $stripe end 2] - [lindex $stripe 0 2]}]
  set lanes [expr {max(2, 2 * int(round($height / 2.0 / (40.0 * [[ord::get_db_block] getDbUnitsPerMicron]))))}]
  set size [llength $stripe]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set part [lrange $stripe [expr {$lane * $size / $lanes}] [expr {($lane + 1) * $size / $lanes - 1}]]
    if {$lane % 2} {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -index 1 $part]
    }
    foreach entry $part {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Give each chain's ports the stripe whose height matches theirs
proc port_height {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set by_height {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend by_height [list $chain [expr {[port_height "scan_in\[$chain\]"] + [port_height "scan_out\[$chain\]"]}]]
}
set by_height [lsort -integer -index 1 $by_height]

# Never end a chain on a reset synchronizer, whose first stage takes an asynchronous input
proc is_synchronizer {inst} {
  return [regexp {^u_(core|axi)_reset\.} [$inst getName]]
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# Remove a driver chain that no longer has a load, such as the RTL's tie on a scan output
proc sweep {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep $input
    }
  }
}

set buffer_master [$db findMaster sg13g2_buf_2]
set lengths {}
foreach pair $by_height stripe $stripes {
  set chain [lindex $pair 0]
  set order [serpentine $stripe]
  if {[is_synchronizer [lindex $order end]]} {
    set index [llength $order]
    while {[is_synchronizer [lindex $order [incr index -1]]]} {}
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }

  # Take scan_in through a buffer beside the first flop, since every switching input needs one
  # The port buffers are marked do-not-touch, because timing repair once removed one as redundant.
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_net_$chain"]
  [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [$in_buffer findITerm X] connect $previous
  set box [[lindex $order 0] getBBox]
  $in_buffer setLocation [$box xMin] [$box yMin]
  $in_buffer setPlacementStatus PLACED
  $in_buffer setDoNotTouch 1

  # Feed the first flop from the buffer and each next one from the flop before
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [q_net $inst]
  }

  # Drive scan_out from the last flop through a buffer, in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  set out [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $out
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out
  set box [[lindex $order end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  sweep [$old getName]
  lappend lengths [llength $order]
  puts "scan_stitch: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
puts "scan_stitch: chain lengths $lengths"

# Build a three-level buffer tree for scan_en by tiles of the core, from every scan enable pin
set enable [[$block findBTerm scan_en] getNet]
set sinks {}
set old_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $enable} {
      dict set old_nets [[$sce getNet] getName] 1
    }
    lappend sinks $sce
  }
}
puts "scan_stitch: scan_en has [llength $sinks] scan enable pins"

proc build_level {block sinks master tile group prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {int($tile * $dbu)}]
  set tiles {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles "[expr {$x / $step}],[expr {$y / $step}]" [list $sink $x $y]
  }
  set drivers {}
  set index 0
  dict for {key members} $tiles {
    for {set first 0} {$first < [llength $members]} {incr first $group} {
      set part [lrange $members $first [expr {$first + $group - 1}]]
      set sum_x 0
      set sum_y 0
      set net [odb::dbNet_create $block "${prefix}_net_$index"]
      foreach member $part {
        lassign $member sink x y
        $sink disconnect
        $sink connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
      incr index
    }
  }
  return $drivers
}

set leaves [build_level $block $sinks [$db findMaster sg13g2_buf_4] 120.0 24 scan_en_leaf]
set trunks [build_level $block $leaves [$db findMaster sg13g2_buf_8] 600.0 12 scan_en_trunk]
set roots [build_level $block $trunks [$db findMaster sg13g2_buf_16] 4000.0 12 scan_en_root]
foreach iterm $roots {
  $iterm connect $enable
}
foreach net [dict keys $old_nets] {
  sweep $net
}
puts "scan_stitch: scan_en tree of [llength $leaves] leaf, [llength $trunks] trunk and [llength $roots] root buffers"
