# Scan flop swap

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops before any is replaced
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "scan_swap: [llength $flops] flops to replace"

# Rebuild each flop as its twin under the same name, enabled by scan_en
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable

  # Hold the flop's own state in shift until the chains are stitched
  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set own [odb::dbNet_create $block "${name}_scan_q"]
    $q connect $own
  }
  [$scan findITerm SCD] connect [$q getNet]
}

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan_swap: $left flops were not replaced"
}
puts "scan_swap: [llength $flops] flops replaced by scan flops"
