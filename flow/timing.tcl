# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB) 3_place.sdc
estimate_parasitics -placement
set report $::env(TIMING_REPORT)

# Report the slow corner in full and the fast corner for hold
set stream [open $report w]
puts $stream "database $::env(TIMING_DB)"
puts $stream "slow setup wns [format %.3f [worst_slack -max]] tns [format %.3f [total_negative_slack -max]]"
close $stream
report_design_area >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 40 -format end  >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3  >> $report
puts "timing: wrote $report"
