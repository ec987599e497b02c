# Row cutting

source [file join $::env(FLOW_DIR) floorplan.tcl]

# Keep the cells out of the macro halos
cut_rows -halo_width_x $plan::halo -halo_width_y $plan::halo
