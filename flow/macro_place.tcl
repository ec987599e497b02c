# Macro placement

source [file join $::env(FLOW_DIR) floorplan.tcl]
set geometry [plan::derive]
set block [ord::get_db_block]

# Find the macros by master and tell lanes, correlators and slices apart by path
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plan::macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    error "macro_place: $name lies in no lane"
  }
  set lanes [expr {max($lanes, $lane + 1)}]
  if {[string match *u_correlator* $name]} {
    lappend found($lane,correlator) $name
  } elseif {[regexp {slice\\?\[(\d+)\\?\]} $name -> slice]} {
    lappend found($lane,slice$slice) $name
  } else {
    error "macro_place: $name is neither a correlation nor an inverse macro"
  }
}
if {$lanes != 2 && $lanes != 4} {
  error "macro_place: found macros in $lanes lanes, expected 2 or 4"
}
set bands_per_lane [expr {$plan::bands / $lanes}]

# Columns of the slices: s = 0 and 2 in column B, 1 and 3 in column C
set slice_column {slice0 B slice1 C slice2 B slice3 C}

proc place_one {name column row band} {
  upvar geometry geometry
  set x [dict get $geometry column $column]
  set y [dict get $geometry row $band $row]
  if {$row eq "bottom"} {
    lassign [plan::snap $x $y up] x y
    set orient MX
  } else {
    lassign [plan::snap $x $y down] x y
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-60s band %d column %s %-6s %s at (%.2f, %.2f)" $name $band $column $row $orient $x $y]
}

# Read the index that follows a generate name, 0 where the level is absent
proc generate_index {name level} {
  if {[regexp "${level}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} {
    return $index
  }
  return 0
}

# Place each lane's macros in its own bands
# At four lanes a band holds one lane: slices 0 and 1 in the bottom row, 2 and 3 in the top row.
# At two lanes a lane spans two bands, and each slice (or correlation half) keeps both of its
# macros in one band, bank 0 below and bank 1 above, so that all its pins face one channel.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set correlation [lsort -dictionary $found($lane,correlator)]
  if {[llength $correlation] != 2 * $bands_per_lane} {
    error "macro_place: lane $lane has [llength $correlation] correlation macros"
  }
  foreach name $correlation {
    set bank [generate_index $name g_bank]
    set half [generate_index $name g_half]
    if {$bands_per_lane == 1} {
      place_one $name A [expr {$half ? "top" : "bottom"}] $lane
    } else {
      place_one $name A [expr {$bank ? "top" : "bottom"}] [expr {$lane * 2 + $half}]
    }
  }
  foreach slice {slice0 slice1 slice2 slice3} {
    set names [lsort -dictionary $found($lane,$slice)]
    if {[llength $names] != $bands_per_lane} {
      error "macro_place: lane $lane $slice has [llength $names] macros"
    }
    set column [dict get $slice_column $slice]
    set number [string range $slice 5 end]
    foreach name $names {
      set bank [generate_index $name g_macro]
      if {$bands_per_lane == 1} {
        place_one $name $column [expr {$number >= 2 ? "top" : "bottom"}] $lane
      } else {
        place_one $name $column [expr {$bank ? "top" : "bottom"}] [expr {$lane * 2 + $number / 2}]
      }
    }
  }
}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plan::macro_master && [$inst isFixed]} {
    incr placed
  }
}
if {$placed != 24} {
  error "macro_place: $placed of 24 macros placed"
}
puts "macro_place: 24 macros placed in $lanes lanes"
