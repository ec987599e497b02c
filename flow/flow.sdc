# Layout flow constraints

# Read the functional mode
source [file join $::env(FLOW_DIR) .. constraints func.sdc]

# Free the test inputs
# Take the case analysis off scan_en and test_mode, so that repair times the shift paths and the reset
# bypass too and gives the scan chains their hold buffers. Sign-off holds both inputs in each of its modes.
unset_case_analysis [get_ports {scan_en test_mode}]
