# Trial global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route with congestion allowed, so that the report shows where it crowds
global_route -congestion_report_file $::env(REPORTS_DIR)/5_0_trial_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3

# Keep the floorplan regions beside the database for the region report
source [file join $::env(FLOW_DIR) floorplan.tcl]
set stream [open $::env(RESULTS_DIR)/floorplan_regions.txt w]
foreach region [plan::regions] {
  puts $stream [join $region " "]
}
close $stream

write_db $::env(RESULTS_DIR)/5_0_trial_grt.odb
write_guides $::env(RESULTS_DIR)/5_0_trial_grt.guide
