# Global route report

source [file join $::env(FLOW_DIR) clock_report.tcl]

# Report timing on the global routes
clock_report::summary
