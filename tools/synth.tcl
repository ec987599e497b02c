# Join engine synthesis

# Read the words of the call (name=value)
foreach word $argv {
  set split_at [string first = $word]
  if {$split_at < 1} {
    puts stderr "synth.tcl: expected name=value, got '$word'"
    exit 1
  }
  set arg([string range $word 0 [expr {$split_at - 1}]]) [string range $word [expr {$split_at + 1}] end]
}
foreach name {top lanes files sdc sdc_dir report_dir threads view} {
  if {![info exists arg($name)]} {
    puts stderr "synth.tcl: missing $name="
    exit 1
  }
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $arg(report_dir)
puts "synth.tcl: $arg(top) at LANES=$arg(lanes), $arg(threads) threads"

set_thread_count $arg(threads)

# Slow corner, cells first so that they set the units
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, sizes from the cell views
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Keep the platform's barred cells out, but not the instantiated clock gate
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Read the design
set file_list [open $arg(files)]
set sources [split [string trim [read $file_list]] "\n"]
close $file_list
read_rtl -top $arg(top) -parameter LANES=$arg(lanes) {*}$sources

# Group the cells by module for the counts view, while logic still crosses the borders
if {$arg(view) eq "modules"} {
  set_keep_hierarchy -all -across
}

# Keep every register and its polarity, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

# Keep the instantiated clock gates as written
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth.tcl: [llength $gates] clock gates kept"
if {[llength $gates] == 0} {
  puts stderr "synth.tcl: no sg13g2_slgcp_1 instance found"
  exit 1
}
set_dont_touch $gates

synthesize -effort high
report_results

# Report cells by module, or by library cell for the netlist
report_results > $arg(report_dir)/results.txt
report_cell_usage > $arg(report_dir)/cell_usage.txt
if {$arg(view) eq "modules"} {
  puts "synth.tcl: wrote $arg(report_dir)/cell_usage.txt"
  exit 0
}
report_estimate -path_count 4 > $arg(report_dir)/estimate.txt
report_checks -path_count 20 > $arg(report_dir)/paths.txt

# Write the netlist and the constraints for layout
write_netlist $arg(netlist)
file copy -force $arg(sdc) $arg(flow_sdc)
write_cell_counts -netlist $arg(netlist) -top $arg(top) $arg(report_dir)/cell_counts.txt
puts "synth.tcl: wrote $arg(netlist)"
