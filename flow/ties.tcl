# Tie cells of the memories

# The tie repair gives every tied macro pin its own tie cell, 206 a macro (the bit mask high, the
# BIST port low), and the later repairs share ties only among standard cells. Share them here,
# eight neighbouring pins of one macro to a tie, the library's fanout limit, and keep the shared
# nets from the placement repair, which would split them again.
set block [ord::get_db_block]
set ::tie_masters {sg13g2_tiehi sg13g2_tielo}
set share 8

# Return the tie instance that drives a net, or NULL
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $::tie_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Collect each macro's tied pins by tie master, with the pin's x in the macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set before 0
set after 0
set shared {}
foreach inst $macros {
  array unset tied
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tie [tie_driver $net]
    if {$tie eq "NULL"} {
      continue
    }
    set x [[[$iterm getMTerm] getBBox] xMin]
    lappend tied([[$tie getMaster] getName]) [list $x $iterm $tie]
  }

  # Keep the first tie of every eight pins in x order and move the other pins onto it
  foreach master [array names tied] {
    set pins [lsort -integer -index 0 $tied($master)]
    incr before [llength $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $share} {
      set group [lrange $pins $first [expr {$first + $share - 1}]]
      lassign [lindex $group 0] x keep_iterm keep_tie
      set keep_net [$keep_iterm getNet]
      lappend shared $keep_net
      incr after
      foreach pin [lrange $group 1 end] {
        lassign $pin x iterm tie
        set old_net [$iterm getNet]
        if {[llength [$old_net getITerms]] != 2} {
          error "ties: [$tie getName] drives more than one macro pin"
        }
        $iterm disconnect
        $iterm connect $keep_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
}
foreach net $shared {
  $net setDoNotTouch 1
}
if {$before == 0} {
  error "ties: no tied macro pin found"
}
puts "ties: $before tied macro pins now share $after tie cells"
