# Metal patch layout check and timing

source [file join $::env(ECO_DIR) helpers.tcl]
namespace eval metal {}
source $::env(METAL_TOOL_HOOKS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the spliced layout into a new database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/metal_spliced.def
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join $::env(EXTRACTION_DIR) extraction.tcl]

# Count the router's violations, the antennas and the opens without routing anything
set violations [metal::route_violations $::env(REPORTS_DIR)/metal_load_drc.rpt]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/metal_load_antennas.log]
set unrouted [expr {[design_is_routed] ? 0 : 1}]
puts "metal_load: $violations router DRC violations, $antenna_nets antenna violations, unrouted $unrouted"

# Time the layout on its extracted wires
eco::time_layout $::env(OBJECTS_DIR)/metal_load
puts [eco::slack_line metal]
set report $::env(REPORTS_DIR)/metal_patch.rpt
set stream [open $report w]
puts $stream "layout $::env(RESULTS_DIR)/metal_spliced.def"
puts $stream "$violations router DRC violations, $antenna_nets antenna violations, unrouted $unrouted"
puts $stream [eco::slack_line metal]
close $stream
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 -group_path_count 3 >> $report
report_checks -path_delay min -corner fast -digits 3 -group_path_count 3 >> $report

write_db $::env(RESULTS_DIR)/metal_patch.odb
puts "metal_load: wrote metal_patch.odb"
if {$violations > 0 || $antenna_nets > 0 || $unrouted} {
  error "metal_load: $violations router DRC violations, $antenna_nets antenna violations, unrouted $unrouted"
}
