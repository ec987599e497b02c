# Clock tree probe

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(FLOW_DIR) clock_report.tcl]
read_db $::env(CLOCK_TREE_DB)
read_sdc [file rootname $::env(CLOCK_TREE_DB)].sdc

# Read the extracted wires for every corner
if {![file exists $::env(CLOCK_TREE_PARASITICS)]} {
  error "clock_tree: no parasitics $::env(CLOCK_TREE_PARASITICS)"
}
read_spef $::env(CLOCK_TREE_PARASITICS)
puts "clock_tree: read $::env(CLOCK_TREE_PARASITICS)"

# Walk and time the tree
set stream [open $::env(CLOCK_TREE_REPORT) w]
puts $stream "clock_tree: database $::env(CLOCK_TREE_DB)"
puts $stream "clock_tree: parasitics $::env(CLOCK_TREE_PARASITICS)"
clock_report::probe $stream
close $stream
puts "clock_tree: wrote $::env(CLOCK_TREE_REPORT)"
