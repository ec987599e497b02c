# Floorplan steps after the tie repair

source [file join $::env(FLOW_DIR) scan_swap.tcl]
source [file join $::env(FLOW_DIR) ties.tcl]
