# Block timing model of one corner

# Load the final database with the libraries of one corner alone
# With two corners in one session, the fast model takes the slow clock-to-output delays.
source $::env(SCRIPTS_DIR)/load.tcl
set model_corner $::env(CORNERS)
if {[llength $model_corner] != 1} {
  error "handoff_model: the session must hold one corner, not '$model_corner'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Read the corner's parasitics, then the constraints on the built tree
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

# Name the worst hold path
proc report_worst_hold {label} {
  global model_corner
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  puts [format "handoff_model: %s corner %s, hold wns %.3f ns, from %s to %s" $model_corner $label \
    [worst_slack -min] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Note the corner's slack, whose hold is worse than sign-off's on input paths without their driving cells
puts [format "handoff_model: %s corner without driving cells, setup wns %.3f ns" $model_corner [worst_slack -max]]
report_worst_hold "without driving cells"

# Check that no path from the untimed inputs is timed
foreach pattern $::env(HANDOFF_UNTIMED_INPUTS) {
  if {[llength [find_timing_paths -from [get_ports $pattern] -path_delay min_max]]} {
    error "handoff_model: paths from $pattern are still timed"
  }
}
puts "handoff_model: $model_corner corner, no timed path from $::env(HANDOFF_UNTIMED_INPUTS)"

# Write the model
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
puts "handoff_model: wrote $::env(HANDOFF_LIB)"

# Hold the corner to the minimum input delays that the chip must give
# These delays come after the model is written, so that its arcs stay those of the block alone. With
# sharp edges and no delay at the pins, the coefficient-in data misses hold at the fast corner.
set reference [at_mean_arrival clk]
foreach {pattern delay} $::env(HANDOFF_MIN_INPUT_DELAYS) {
  set_input_delay {*}$reference -min $delay [get_ports $pattern]
}
report_worst_hold "with the chip's minimum input delays ($::env(HANDOFF_MIN_INPUT_DELAYS))"
if {[worst_slack -min] < 0} {
  error "handoff_model: hold is missed at the $model_corner corner with the chip's minimum input delays"
}
