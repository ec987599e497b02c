# Metal patch synthesis onto the spare types

# Read the words of the call (name=value)
foreach word $argv {
  set split_at [string first = $word]
  if {$split_at < 1} {
    puts stderr "patch_synth.tcl: expected name=value, got '$word'"
    exit 1
  }
  set arg([string range $word 0 [expr {$split_at - 1}]]) [string range $word [expr {$split_at + 1}] end]
}
foreach name {view top files netlist threads} {
  if {![info exists arg($name)]} {
    puts stderr "patch_synth.tcl: missing $name="
    exit 1
  }
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_thread_count $arg(threads)

# Slow corner, cells first so that they set the units
read_liberty $cells
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Bar every cell but the spare types, the plain flop that stands for the spare scan flop, the ties and
# the instantiated clock gate
set spare_types {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1}
set allowed [concat $spare_types {sg13g2_dfrbpq_1 sg13g2_tiehi sg13g2_tielo sg13g2_slgcp_1}]
set stream [open $cells]
set text [read $stream]
close $stream
set barred {}
foreach {all name} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
  if {[lsearch -exact $allowed $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred
puts "patch_synth.tcl: [llength $barred] cells barred, [llength $allowed] allowed"

# Read the design
set file_list [open $arg(files)]
set sources [split [string trim [read $file_list]] "\n"]
close $file_list
if {[info exists arg(lanes)]} {
  read_rtl -top $arg(top) -parameter LANES=$arg(lanes) {*}$sources
} else {
  read_rtl -top $arg(top) {*}$sources
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the patch's modules apart in the design view, so that their borders mark the patch
if {$arg(view) eq "design"} {
  set_keep_hierarchy {*}$arg(keep)
  set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
  set_dont_touch $gates
  synthesize -effort high -period $arg(period)
} else {
  set_layout_estimate -wire_capacitance 0.0002
  read_sdc $arg(sdc)
  synthesize -effort max
  report_checks
}
report_cell_usage
write_netlist $arg(netlist)
puts "patch_synth.tcl: wrote $arg(netlist)"
