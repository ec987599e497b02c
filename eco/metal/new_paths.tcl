# Slack of the metal patch's paths

source [file join $::env(ECO_DIR) helpers.tcl]
eco::load $::env(RESULTS_DIR)/metal_patch.odb
eco::parasitics $::env(OBJECTS_DIR)/metal_load 0
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
eco::parasitics $::env(OBJECTS_DIR)/metal_load 0

# List the endpoints: the data pins of the used spare flops and of the read data registers the override drives,
# and the scan enables through which it sets the read data bits
set ends {}
set stream [open $::env(METAL_SPARES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(spare_\S+_flop)\s+\S+\s+\S+ um from its place\s+(\S+)} $line all flop register]} {
    lappend ends [list $flop/D [lindex [split $register \$] 0]]
  }
}
close $stream
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_register_file\.(s_axi_rdata\[[0-9]\]|s_axi_rresp\[1\])\$} $name all register]} {
    set escaped [string map {[ \\[ ] \\]} $name]
    lappend ends [list $escaped/D $register]
    set enable [[$inst findITerm SCE] getNet]
    if {[string match metal_* [$enable getName]]} {
      lappend ends [list $escaped/SCE ${register}_enable]
    }
  }
}

# Give each endpoint's worst setup slack at the slow corner and hold slack at the fast one
set report [open $::env(METAL_PATHS_REPORT) w]
puts $report [format "%-44s %-24s %10s %10s  %s" endpoint register setup_ns hold_ns "worst setup startpoint"]
foreach entry $ends {
  lassign $entry pin register
  set setup [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] 0]
  set hold [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast] 0]
  puts $report [format "%-44s %-24s %10.3f %10.3f  %s" $pin $register [get_property $setup slack] \
    [get_property $hold slack] [get_full_name [get_property $setup startpoint]]]
}
puts $report "# [llength $ends] endpoints"
close $report
puts "new_paths: wrote $::env(METAL_PATHS_REPORT) with [llength $ends] endpoints"
