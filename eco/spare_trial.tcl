# Spare cell trial

source [file join $::env(ECO_DIR) helpers.tcl]
eco::load $::env(SPARE_TRIAL_INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem $::env(OBJECTS_DIR)/spare_trial
set original [eco::cell_states $block]
set report $::env(REPORTS_DIR)/spare_trial.rpt

# Find the STATUS done register and the loads of its output that lead to the AXI read data
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_sequencer.done$*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set register $inst
  }
}
if {$register eq ""} {
  error "spare_trial: the STATUS done register is missing"
}
set done [[$register findITerm Q] getNet]

# Tell whether a pin's cell reaches a read data register within a few gates
proc reaches_read_data {iterm depth} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    return [string match {u_register_file.s_axi_rdata*} [$inst getName]]
  }
  if {$depth == 0} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal] && [reaches_read_data $next [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set status_loads {}
foreach iterm [$done getITerms] {
  if {[$iterm isInputSignal] && [reaches_read_data $iterm 4]} {
    lappend status_loads $iterm
  }
}
if {[llength $status_loads] == 0} {
  error "spare_trial: no load of [$done getName] leads to the read data"
}

# Take the spare group nearest to the register
set box [$register getBBox]
set best ""
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    set spare_box [$inst getBBox]
    set distance [expr {abs([$spare_box xMin] - [$box xMin]) + abs([$spare_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
}
set flop [lindex $best 0]
set group [string range [$flop getName] 0 end-5]
set buffer [$block findInst ${group}_buf0]
puts [format "spare_trial: %s, %.1f um from %s, re-drives %d loads of %s" $group \
  [expr {[lindex $best 1] / double($dbu)}] [$register getName] [llength $status_loads] [$done getName]]

# Collect the nets that the change touches, with the tie nets that the two spares leave
set touched [dict create [$done getName] $done]
foreach iterm [list [$buffer findITerm A] [$flop findITerm D] [$flop findITerm Q]] {
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}

# Release the two spares and their ties for the change, which clears their do-not-touch marks
set marked [list $buffer $flop]
foreach net [dict values $touched] {
  if {[$net isDoNotTouch]} {
    lappend marked $net
  }
}
foreach object $marked {
  $object setDoNotTouch 0
}

# Rewire: the done register drives the spare buffer, the buffer the spare flop's D, and the flop the status loads
global_route -start_incremental
set delayed [[$flop findITerm Q] getNet]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $done
set through [odb::dbNet_create $block ${group}_trial]
[$buffer findITerm X] connect $through
[$flop findITerm D] disconnect
[$flop findITerm D] connect $through
dict set touched [$through getName] $through
foreach iterm $status_loads {
  puts "spare_trial: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$delayed getName]"
  $iterm disconnect
  $iterm connect $delayed
}
foreach object $marked {
  $object setDoNotTouch 1
}

# Take the wires off the touched nets and route them again, without new cells
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/spare_trial_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set stream [open $drc_report]
set violations [regexp -all {violation type} [read $stream]]
close $stream
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/spare_trial_antennas.log]
if {![design_is_routed]} {
  error "spare_trial: the design has unrouted nets"
}

# Time the changed layout on its extracted wires
eco::time_layout $stem
set stream [open $report w]
puts $stream "database $::env(SPARE_TRIAL_INPUT_DB) changed into spare_trial.odb"
puts $stream "[$register getName] drives ${group}_buf0, which drives ${group}_flop D; the flop's Q drives:"
foreach iterm $status_loads {
  puts $stream "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts $stream "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
puts $stream "$violations router DRC violations, $antenna_nets antenna violations"
puts $stream [eco::slack_line trial]
eco::write_changes $stream $block $original
close $stream
report_checks -through [$flop findITerm D] -path_delay max -corner slow -fields {slew cap} -digits 3 >> $report
report_checks -from [get_pins [$flop getName]/CLK] -path_delay max -corner slow -digits 3 >> $report
report_checks -from [get_pins [$flop getName]/CLK] -path_delay min -corner fast -digits 3 >> $report
puts [eco::slack_line trial]
puts "spare_trial: $violations router DRC violations, $antenna_nets antenna violations"

# Write the database, the DEF without routing obstructions and the netlist
source $::env(SCRIPTS_DIR)/util.tcl
write_db $::env(RESULTS_DIR)/spare_trial.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/spare_trial.def
write_verilog $::env(RESULTS_DIR)/spare_trial.v -remove_cells [find_physical_only_masters]
puts "spare_trial: wrote spare_trial.odb, spare_trial.def and spare_trial.v"
if {$violations > 0 || $antenna_nets > 0} {
  error "spare_trial: $violations router DRC violations and $antenna_nets antenna violations"
}
