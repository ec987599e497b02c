# Metal revision final views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/metal_patch.odb

# Write the final database, then the DEF without routing obstructions and the netlist without physical cells
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(METAL_START_SDC) $::env(RESULTS_DIR)/6_final.sdc
puts "metal_final: wrote 6_final.odb, 6_final.def, 6_final.v and 6_final.sdc"
