# Scan shift hold of one corner

# Load the final database with the libraries of one corner alone
source $::env(SCRIPTS_DIR)/load.tcl
set shift_corner $::env(CORNERS)
if {[llength $shift_corner] != 1} {
  error "handoff_shift_hold: the session must hold one corner, not '$shift_corner'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Read the corner's parasitics, then the shift constraints without driving cells on the built tree
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SHIFT_HOLD_SDC)

# Name the worst hold path
proc report_worst_hold {label} {
  global shift_corner
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  puts [format "handoff_shift_hold: %s corner %s, hold wns %.3f ns, from %s to %s" $shift_corner $label \
    [worst_slack -min] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_worst_hold "with sharp edges"

# Hold the corner to the minimum input delays that the chip must give in shift
set reference [at_mean_arrival clk]
foreach {pattern delay} $::env(HANDOFF_SHIFT_MIN_INPUT_DELAYS) {
  set_input_delay {*}$reference -min $delay [get_ports $pattern]
}
report_worst_hold "with the chip's minimum input delays ($::env(HANDOFF_SHIFT_MIN_INPUT_DELAYS))"
if {[worst_slack -min] < 0} {
  error "handoff_shift_hold: hold is missed at the $shift_corner corner with the chip's minimum input delays"
}
