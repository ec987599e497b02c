# Metal patch on spare cells

source [file join $::env(ECO_DIR) helpers.tcl]
source $::env(METAL_TOOL_HOOKS)
eco::load $::env(METAL_INPUT_DB)
set block [ord::get_db_block]

# Read the edits
set stream [open $::env(METAL_EDITS)]
set edits {}
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend edits $line
}
close $stream
puts "metal_patch: [llength $edits] edits from $::env(METAL_EDITS)"

# Release the spares and the nets that the edits touch
set touched [dict create]
set spares [dict create]
foreach line $edits {
  if {[lindex $line 0] ne "connect"} {
    continue
  }
  lassign $line action name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_patch: no instance $name"
  }
  dict set spares $name $inst
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_patch: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  # Key an existing net by the database's own name, which escapes brackets, so that it stands once
  set target [$block findNet $net_name]
  if {$target ne "NULL"} {
    set net_name [$target getName]
  }
  dict set touched $net_name 1
}
set marked {}
foreach inst [dict values $spares] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend marked $inst
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend marked $net
  }
}

# Rewire the spares
foreach line $edits {
  switch -- [lindex $line 0] {
    net {
      set name [lindex $line 1]
      if {[$block findNet $name] ne "NULL"} {
        error "metal_patch: net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    connect {
      lassign $line action name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "metal_patch: no net $net_name"
      }
      if {[$net getSigType] eq "CLOCK"} {
        error "metal_patch: $name/$pin would join the clock net $net_name"
      }
      set iterm [[$block findInst $name] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    default {
      error "metal_patch: unknown edit '$line'"
    }
  }
}

# Take the wires off the touched nets, and keep the patched layout's DEF, with every other net as released
set routed {}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_patch: touched net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed $name
}
set stream [open $::env(RESULTS_DIR)/metal_nets.txt w]
puts $stream "# nets that the metal patch routes again"
foreach name [lsort $routed] {
  puts $stream $name
}
close $stream
foreach object $marked {
  $object setDoNotTouch 1
}
write_def $::env(RESULTS_DIR)/metal_patched.def
puts "metal_patch: [llength $edits] edits, [dict size $spares] spares rewired, [llength $routed] nets to route"

# Hold the clock nets and every net with wire on Metal5 or above as special wiring, shape for shape, so that
# the router can neither move nor reroute them; the others keep their wires but may be moved below Metal5
# to give the rewired pins a way in, since pins shut in by fixed wiring had no access at all
set held_layers {Metal5 TopMetal1 TopMetal2}
set held 0
set shapes 0
set held_nets {}
set movable {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set high [expr {[$net getSigType] eq "CLOCK"}]
  if {!$high} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {[lsearch -exact $held_layers $layer] >= 0} {
        set high 1
        break
      }
    }
  }
  if {!$high} {
    $net setDoNotTouch 1
    lappend movable [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
metal::route_layers $movable Metal2 Metal4
puts "metal_patch: $held clock and upper-layer nets held as special wiring ($shapes shapes), [llength $movable] kept below Metal5"

# Route the touched nets alone, below Metal5
metal::route_layers $routed Metal2 Metal4
global_route
set drc_report $::env(REPORTS_DIR)/metal_patch_drc.rpt
metal::detailed_route $drc_report

# Drop the held nets' special copies, which only stood in the router's way, and keep the routed nets' DEF
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(RESULTS_DIR)/metal_routed.def
puts "metal_patch: wrote metal_patched.def and metal_routed.def"
