# Delivered counter rebuild

# Synthesis built the delivered counter of coefficient_out as one carry chain of and gates that starts at
# the handshake (coef_out_valid and coef_out_ready), so the ready input passed six gates before it reached
# unload_done and delivered[9]. The counter's all-ones detect and its increment depend on registers only,
# so they are built here ahead of the handshake, which then acts at the last gate: an and gate for
# unload_done and the select of a mux for each counter bit. The function is unchanged:
#   unload_done  <= valid & ready & (&delivered)
#   delivered[i] <= unload_start ? 0 : (valid & ready ? delivered[i] ^ (&delivered[i-1:0]) : delivered[i])

namespace eval last_beat {
  variable prefix eco_last_beat
  variable width 10
}

# Find one instance by its name with the escapes taken out
proc last_beat::instance {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "last_beat: found [llength $found] instances named $name"
  }
  return [lindex $found 0]
}

# Give the cell that drives a net, or an empty string for a port or an undriven net
proc last_beat::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Pick the net of a buffer tree nearest a point that carries the tree's root signal uninverted
# The root itself is taken only where the tree has no such copy, because a load on a port's own net slows
# every branch behind it.
proc last_beat::nearest_copy {root point} {
  lassign $point x y
  set best $root
  set best_distance [expr {1 << 62}]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        continue
      }
      set out [[$inst findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]] getNet]
      set parity [expr {$inverted ^ [string match *_inv_* $master]}]
      if {$parity == 0} {
        lassign [$inst getLocation] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance < $best_distance} {
          set best $out
          set best_distance $distance
        }
      }
      lappend queue [list $out $parity]
    }
  }
  return $best
}

# Collect the combinational cells that drive a pin, back to registers, ports and buffer trees that branch
proc last_beat::fanin {iterm cells} {
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set inst [last_beat::driver $net]
    if {$inst eq "" || [[$inst getMaster] isSequential] || [dict exists $cells [$inst getName]]} {
      continue
    }
    dict set cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return $cells
}

# Add a cell beside a point and join its pins to nets
proc last_beat::add_cell {block master name point pins} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "last_beat: could not add $name ($master)"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Add a net of the rebuild
proc last_beat::add_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "last_beat: could not add net $name"
  }
  return $net
}

# Rebuild the counter and the last-beat detect, and give the cells added and the nets to route
proc last_beat::rebuild {block} {
  variable prefix
  variable width

  # Find the counter's registers and the signals they read
  set done [last_beat::instance $block {u_coefficient_out.unload_done$_DFF_PP0_}]
  set valid [[[last_beat::instance $block {u_coefficient_out.coef_out_valid$_DFF_PP0_}] findITerm Q] getNet]
  set start [[[last_beat::instance $block {u_sequencer.unload_start$_DFF_PP0_}] findITerm Q] getNet]
  set flops {}
  set count {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop [last_beat::instance $block "u_coefficient_out.delivered\[$bit\]\$_DFFE_PP0P_"]
    lappend flops $flop
    lappend count [[$flop findITerm Q] getNet]
  }
  set ready_port [$block findBTerm coef_out_ready]
  if {$ready_port eq "NULL"} {
    error "last_beat: no port coef_out_ready"
  }

  # Take copies of ready and unload_start from their buffer trees, nearest the counter
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / $width}] [expr {$sum_y / $width}]]
  set ready [last_beat::nearest_copy [$ready_port getNet] [$done getLocation]]
  set start [last_beat::nearest_copy $start $centre]
  puts "last_beat: ready from [$ready getName], unload_start from [$start getName]"

  # Note the old logic behind the registers' data pins
  set old [dict create]
  foreach flop [concat $flops [list $done]] {
    set old [last_beat::fanin [$flop findITerm D] $old]
  }
  set touched [dict create]
  foreach flop [concat $flops [list $done]] {
    set net [[$flop findITerm D] getNet]
    dict set touched [$net getName] $net
  }

  # Build the handshake and the all-ones prefixes of the count
  set added {}
  set deliver [last_beat::add_net $block ${prefix}_deliver]
  lappend added [last_beat::add_cell $block sg13g2_and2_1 ${prefix}_deliver_and $centre \
    [dict create A $valid B $ready X $deliver]]
  set prefixes [list "" [lindex $count 0]]
  for {set bit 1} {$bit < $width} {incr bit} {
    set net [last_beat::add_net $block ${prefix}_ones_$bit]
    lappend added [last_beat::add_cell $block sg13g2_and2_1 ${prefix}_ones_and_$bit \
      [[lindex $flops $bit] getLocation] [dict create A [lindex $prefixes $bit] B [lindex $count $bit] X $net]]
    lappend prefixes $net
  }

  # Detect the last beat at the handshake
  set done_data [last_beat::add_net $block ${prefix}_done_data]
  lappend added [last_beat::add_cell $block sg13g2_and3_1 ${prefix}_done_and [$done getLocation] \
    [dict create A $valid B $ready C [lindex $prefixes $width] X $done_data]]
  [$done findITerm D] disconnect
  [$done findITerm D] connect $done_data

  # Buffer unload_start for each group of four bits, to keep to the library's fanout limit of 8
  set starts {}
  for {set first 0} {$first < $width} {incr first 4} {
    set group [lrange $flops $first [expr {$first + 3}]]
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [last_beat::add_net $block ${prefix}_start_$first]
    lappend added [last_beat::add_cell $block sg13g2_buf_2 ${prefix}_start_buf_$first $point \
      [dict create A $start X $net]]
    foreach flop $group {
      lappend starts $net
    }
  }

  # Select each bit's next value with the handshake
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop [lindex $flops $bit]
    set point [$flop getLocation]
    set start [lindex $starts $bit]
    set next [last_beat::add_net $block ${prefix}_next_$bit]
    if {$bit == 0} {
      lappend added [last_beat::add_cell $block sg13g2_nor2_1 ${prefix}_next_nor_$bit $point \
        [dict create A $start B [lindex $count 0] Y $next]]
    } else {
      set same [last_beat::add_net $block ${prefix}_same_$bit]
      lappend added [last_beat::add_cell $block sg13g2_xnor2_1 ${prefix}_same_xnor_$bit $point \
        [dict create A [lindex $count $bit] B [lindex $prefixes $bit] Y $same]]
      lappend added [last_beat::add_cell $block sg13g2_nor2_1 ${prefix}_next_nor_$bit $point \
        [dict create A $start B $same Y $next]]
    }
    set hold [last_beat::add_net $block ${prefix}_hold_$bit]
    lappend added [last_beat::add_cell $block sg13g2_nor2b_1 ${prefix}_hold_nor_$bit $point \
      [dict create A $start B_N [lindex $count $bit] Y $hold]]
    set data [last_beat::add_net $block ${prefix}_data_$bit]
    lappend added [last_beat::add_cell $block sg13g2_mux2_1 ${prefix}_select_$bit $point \
      [dict create A0 $hold A1 $next S $deliver X $data]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $data
  }

  # Remove the old logic that now drives nothing
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $old {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
          }
        }
        odb::dbInst_destroy $inst
        dict unset old $name
        incr removed
        set changed 1
      }
    }
  }
  set nets [dict create]
  dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      dict set nets $name $net
    }
  }

  # Join the new cells to the supplies
  global_connect
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "last_beat: [llength $added] cells added, $removed removed, [dict size $nets] nets to route"
  return [list [lmap inst $added {$inst getName}] $nets]
}
