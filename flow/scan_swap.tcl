# SCAN FLOP SWAP
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

# INFERRED CLOCK GATES
# Synthesis tied the test enable of its own clock gates low, and shifting needs every gate open.
set tied_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$net eq "NULL" || ($driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [lindex $tie_low_cell 0])} {
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr tied_gates
  }
}
puts "Scan: $swapped flops swapped to scan flops, $tied_gates inferred clock gates tied to scan_en"
