set out $::env(SCAN_DIR)

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

if {![file readable $::env(SCAN_DATABASE)]} {
  fail "$::env(SCAN_DATABASE) cannot be read"
}
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# SCAN FLOPS
set chain_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    dict set chain_of $inst ""
  }
}
set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [dict size $chain_of] == 0} {
  fail "the database has $chain_count scan inputs and [dict size $chain_of] scan flops"
}

# TEST MODE NETS
# The last flop of a chain reaches its port through an AND with test_mode, which the chain passes through.
set test_mode_nets {}
set pending [list [[$block findBTerm test_mode] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend test_mode_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

proc gated_by_test_mode {iterm} {
  global test_mode_nets
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isInputSignal] && [[$other getMTerm] getName] ne [[$iterm getMTerm] getName] \
      && [$other getNet] in $test_mode_nets} {
      return 1
    }
  }
  return 0
}

# Buffers, inverters and the test_mode gate are followed from a net to the scan inputs and scan outputs
# behind them. Every other load is functional logic.
proc chain_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master] || ([regexp {^AND2} $master] && [gated_by_test_mode $iterm])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$inversions + [string match INV* $master]}]
          }
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAIN TRACE
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
  }
  set order {}
  set inversions 0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain reaches [llength $loads] scan inputs or outputs from net [$net getName] after [llength $order] flops"
    }
    lassign [lindex $loads 0] kind item path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $item"
      }
      break
    }
    if {![dict exists $chain_of $item] || [dict get $chain_of $item] ne ""} {
      fail "chain $chain reaches [$item getName] twice or through a flop without QN"
    }
    dict set chain_of $item $chain
    lappend order $item
    incr inversions
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$item getName], whose QN is not connected"
    }
  }
  if {[llength $order] == 0} {
    fail "chain $chain has no flops"
  }
  set clock($chain) [clock_port [lindex $order 0]]
  if {$clock($chain) ni {clk ring_clk}} {
    fail "chain $chain starts on [[lindex $order 0] getName], clocked from '$clock($chain)'"
  }
  set orders($chain) $order
  set parity($chain) [expr {$inversions % 2}]
  puts "Scan: chain $chain on $clock($chain), [llength $order] flops, $inversions inversions"
}

set unchained {}
dict for {inst chain} $chain_of {
  if {$chain eq ""} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are on no chain, among them [lrange $unchained 0 2]"
}

# FAULT FOR THE FAILURE TEST
# The expected lengths are already taken, so only the simulated netlist skips the flop.
if {[info exists ::env(SCAN_BREAK_CHAIN)]} {
  set order $orders($::env(SCAN_BREAK_CHAIN))
  set middle [expr {[llength $order] / 2}]
  set skipped [lindex $order $middle]
  set scan_input [[lindex $order $middle+1] findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$skipped findITerm SI] getNet]
  puts "Scan: chain $::env(SCAN_BREAK_CHAIN) skips [$skipped getName] in the simulated netlist"
}

# NETLIST
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0 && [$master getName] ni $physical_only} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $out/rgc.v

# CHAINS FOR THE BENCH
# Flags are packed with chain 0 on the right.
set inverted {}
set on_ring {}
set header [open $out/scan_chains.svh w]
puts $header "// Written by scripts/scan_chains.tcl from $::env(SCAN_DATABASE)."
puts $header "localparam int chain_count = $chain_count;"
puts $header ""
puts $header "function automatic int chain_length(int chain);"
puts $header "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $header "    $chain: return [llength $orders($chain)];"
  set inverted "$parity($chain)$inverted"
  set on_ring "[expr {$clock($chain) eq "ring_clk"}]$on_ring"
}
puts $header "    default: return 0;"
puts $header "  endcase"
puts $header "endfunction"
puts $header ""
puts $header "localparam logic \[chain_count-1:0\] chain_inverted = $chain_count'b$inverted;"
puts $header "localparam logic \[chain_count-1:0\] chain_on_ring = $chain_count'b$on_ring;"
close $header
