# Clock tree repair

source [file join $::env(FLOW_DIR) clock_report.tcl]

# Hold the spare flops as they stand, now that the tree drives them
# They stay free until here, because the tree builder stops on a do-not-touch sink.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops marked do-not-touch"

# Time the built tree with the layout constraints
# The port budgets count from the mean clock arrival once the tree stands, so the constraints are read
# again here, before any repair. The layout constraints leave the test inputs free.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
clock_report::tree built

# Repair setup and hold
repair_timing_helper

# Move the late memory clocks up the tree and repair what the moves changed
if {[clock_report::advance_srams] > 0} {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the repair
clock_report::tree final
clock_report::sram_arrivals final
clock_report::summary
clock_report::scan_enable_tree
