# Spare cells

source [file join $::env(FLOW_DIR) floorplan.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [plan::derive]

# About 1% of the placed standard cells, 11 spare cells a group
set spare_groups 136
set tie_fanout 8

# Cells of one group from west to east, with the inputs that are tied high
# Every other input is tied low, except the flop's clock, scan input and scan enable, which it takes like
# any other scan flop. The tie cells sit next to the pins that they hold.
set group_cells {
  tie_high sg13g2_tiehi {}
  nand0 sg13g2_nand2_1 {A B}
  nand1 sg13g2_nand2_1 {A B}
  aoi21 sg13g2_a21oi_1 {A1 A2 B1}
  flop sg13g2_sdfrbpq_1 {RESET_B}
  tie_low0 sg13g2_tielo {}
  inv0 sg13g2_inv_2 {}
  inv1 sg13g2_inv_2 {}
  buf0 sg13g2_buf_2 {}
  nor0 sg13g2_nor2_1 {}
  nor1 sg13g2_nor2_1 {}
  tie_low1 sg13g2_tielo {}
  aoi22 sg13g2_a22oi_1 {}
  mux0 sg13g2_mux2_1 {}
}
set free_pins {CLK SCE SCD}
set group_width 0
foreach {function master_name high} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: master $master_name is not loaded"
  }
  incr group_width [$master getWidth]
}

# Collect the areas: band channels, west strip beside them, spine, and the coefficient ports' regions
# The global route has about one track of margin here, and of four arrangements tried only this one routed
# without overflow. The west strip takes spares only beside the channels, because beside the macro rows all
# of its vertical traffic passes in the strip. The north strip east of the spine takes none, because the
# base's coefficient-out bus runs along it to the east pins.
proc region_box {block name} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "spares: region $name is missing"
  }
  set box [lindex [$region getBoundaries] 0]
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set coefficient_in [region_box $block coefficient_in_port]
set coefficient_out [region_box $block coefficient_out_port]
set areas {}
foreach region [plan::regions] {
  lassign $region name x0 y0 x1 y1
  if {[string match band*_channel_west $name]} {
    lappend areas $region
    set band [string range $name 0 [string first _ $name]-1]
    lassign [dict get $geometry west] west_x0 west_x1
    lappend areas [list ${band}_west_strip $west_x0 $y0 $west_x1 $y1]
  } elseif {[string match band*_channel_east $name]} {
    lappend areas $region
  } elseif {[string match band*_spine $name]} {
    set y0 [expr {max($y0, [lindex $coefficient_in 3])}]
    lappend areas [list $name $x0 $y0 $x1 $y1]
  }
}
lappend areas [list coefficient_in {*}$coefficient_in] [list coefficient_out {*}$coefficient_out]

# Space the groups on one pitch over every area, so that each area's share follows its size
set total 0.0
foreach area $areas {
  lassign $area name x0 y0 x1 y1
  set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
}
set pitch [expr {sqrt($total / $spare_groups)}]
puts [format "spares: %.3f mm2 of areas, one group every %.1f um" [expr {$total / 1e6}] $pitch]

# Index the row segments by their height
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Gather what a group must keep clear of: macros with their halos and the placement blockages
set keep_out {}
set halo [expr {round($plan::halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
}

# Find the row segment that holds a group and give its orientation
proc row_orient {rows x y width} {
  if {[dict exists $rows $y]} {
    foreach segment [dict get $rows $y] {
      lassign $segment x0 x1 orient
      if {$x >= $x0 && $x + $width <= $x1} {
        return $orient
      }
    }
  }
  return ""
}

set height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set group_count 0
set cell_count 0
set tie_count 0
set flop_count 0

foreach area $areas {
  lassign $area area_name x0 y0 x1 y1
  set row_count [expr {max(1, round(($y1 - $y0) / $pitch))}]
  set column_count [expr {max(1, round(($x1 - $x0) * ($y1 - $y0) / $pitch / $pitch / $row_count))}]
  set index 0
  for {set row 0} {$row < $row_count} {incr row} {
    for {set column 0} {$column < $column_count} {incr column} {
      set centre_x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $column_count}]
      set centre_y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $row_count}]

      # Snap the group's west end to the site grid and find its row
      lassign [plan::snap [expr {$centre_x - $group_width / 2.0 / $dbu}] $centre_y] x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set orient [row_orient $rows $x $y $group_width]
      if {$orient eq ""} {
        error [format "spares: no row holds group %d of %s at (%.2f, %.2f) um" $index $area_name \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1 owner
        if {$x < $bx1 && $x + $group_width > $bx0 && $y < $by1 && $y + $height > $by0} {
          error "spares: group $index of $area_name overlaps $owner"
        }
      }

      # Place the group's cells side by side, fixed
      set prefix "spare_${area_name}_$index"
      set members {}
      set ties {high {} low {}}
      set cell_x $x
      foreach {function master_name high} $group_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${prefix}_$function"]
        $inst setOrient $orient
        $inst setLocation $cell_x $y
        $inst setPlacementStatus FIRM
        incr cell_x [$master getWidth]
        lappend members [list $inst $high]
        if {[string match tie_* $function]} {
          set level [expr {$master_name eq "sg13g2_tiehi" ? "high" : "low"}]
          set net [odb::dbNet_create $block "${prefix}_[string range $function 4 end]"]
          [$inst findITerm [expr {$level eq "high" ? "L_HI" : "L_LO"}]] connect $net
          dict lappend ties $level [list $net 0]
          incr tie_count
        }
      }

      # Tie every input to the nearest tie of its level, at most eight pins a tie
      foreach member $members {
        lassign $member inst high
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {![$iterm isInputSignal] || [lsearch -exact $free_pins $pin] >= 0} {
            continue
          }
          set level [expr {[lsearch -exact $high $pin] >= 0 ? "high" : "low"}]
          set choices [dict get $ties $level]
          set slot [lsearch -index 1 -integer -not -exact $choices $tie_fanout]
          if {$slot < 0} {
            error "spares: group $prefix has more $level inputs than its ties may drive"
          }
          lassign [lindex $choices $slot] net loads
          $iterm connect $net
          dict set ties $level [lreplace $choices $slot $slot [list $net [incr loads]]]
        }
      }
      foreach tie [concat {*}[dict values $ties]] {
        [lindex $tie 0] setDoNotTouch 1
      }

      # Join the flop to the free clock and the scan enable, holding its own state until the chains are stitched
      # The flop gets its do-not-touch mark only once the tree is built, because the tree builder stops on one.
      foreach member $members {
        set inst [lindex $member 0]
        if {[[$inst getMaster] isSequential]} {
          [$inst findITerm CLK] connect $clock
          [$inst findITerm SCE] connect $scan_enable
          set own [odb::dbNet_create $block "[$inst getName]_scan_q"]
          [$inst findITerm Q] connect $own
          [$inst findITerm SCD] connect $own
          incr flop_count
        } else {
          $inst setDoNotTouch 1
        }
      }

      # Give the group to the port region that it stands in, whose fence would otherwise exclude it
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $cell_x <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
            foreach member $members {
              $region addInst [lindex $member 0]
            }
          }
        }
      }

      incr index
      incr group_count
      incr cell_count [llength $members]
    }
  }
  puts [format "spares: %-24s %3d groups in %d rows of %d" $area_name $index $row_count $column_count]
}

# Join the new cells to the supplies
global_connect
puts [format "spares: %d groups, %d cells (%d gates, %d flops, %d tie cells)" $group_count $cell_count \
  [expr {$cell_count - $flop_count - $tie_count}] $flop_count $tie_count]
