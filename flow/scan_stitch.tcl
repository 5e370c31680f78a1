# SCAN CHAINS
# Chains never leave a clock domain. A flop that samples the other domain and feeds one flop is a
# synchronizer stage, and its next flop always follows it in the chain, so the stage feeds nothing else.
set scan_masters [dict values $scan_twins]

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm QN] ne "NULL"}]
}

proc single_input_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[is_flop $inst] || [llength $inputs] != 1} {
      return $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Clock ports are found by walking back through clock gates, buffers and inverters.
proc clock_port {inst} {
  global clock_gate_cell
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    if {[[$gate getMaster] getName] eq $clock_gate_cell} {
      set net [[$gate findITerm CLK] getNet]
    } else {
      set inputs [signal_inputs $gate]
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

# Flops that the output reaches through at most two gates.
proc next_flops {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_flop $load]} {
          if {[[$iterm getMTerm] getName] eq "D" && $load ni $found} {
            lappend found $load
          }
        } elseif {![[$load getMaster] isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# DOMAINS AND SYNCHRONIZERS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
    set domain($inst) [clock_port $inst]
    if {$domain($inst) ni {clk ring_clk}} {
      error "Scan: [$inst getName] is clocked from '$domain($inst)', neither clk nor ring_clk"
    }
  }
}
set second_stages {}
foreach inst $flops {
  set source [single_input_driver [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![is_flop $source]} {
    continue
  }
  set foreign [expr {[[$source getMaster] getName] ni $scan_masters || [clock_port $source] ne $domain($inst)}]
  if {!$foreign} {
    continue
  }
  set next {}
  foreach flop [next_flops $inst] {
    if {[info exists domain($flop)] && $domain($flop) eq $domain($inst)} {
      lappend next $flop
    }
  }
  # Held data taken straight from the other domain feeds more than one flop, and is chained like any flop.
  if {[llength $next] == 1} {
    set follower($inst) [lindex $next 0]
    lappend second_stages [lindex $next 0]
  }
}

# UNITS BY DOMAIN
set units(clk) {}
set units(ring_clk) {}
foreach inst $flops {
  if {$inst in $second_stages} {
    continue
  }
  set unit [list $inst]
  while {[info exists follower([lindex $unit end])]} {
    lappend unit $follower([lindex $unit end])
  }
  set location [$inst getLocation]
  lappend units($domain($inst)) [list [lindex $location 0] [lindex $location 1] $unit]
}

# Serpentine through a strip: west along its lower half, back east along its upper half, since both
# scan ports are on the east edge.
proc serpentine {strip} {
  set by_y [lsort -integer -index 1 $strip]
  set half [expr {[llength $by_y] / 2}]
  set west [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 0 [lrange $by_y $half end]]

  # The chain ends on the last unit that holds no port register. Ending on one, up_i[7] drove its pin and
  # the scan output gate 58 um away from one inverter, and missed the stack's output budget by 193 ps (r24).
  for {set index [expr {[llength $east] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $east $index]
    set holds_port_register 0
    foreach flop [lindex $unit 2] {
      if {$flop in $::port_register_insts} {
        set holds_port_register 1
      }
    }
    if {!$holds_port_register} {
      set east [concat [lreplace $east $index $index] [list $unit]]
      break
    }
  }
  set order {}
  foreach unit [concat $west $east] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# PARTITION
# clk flops are split into horizontal strips of equal flop count, in the order of their ports up the east edge.
set sorted [lsort -integer -index 1 $units(clk)]
set total 0
foreach unit $sorted {
  incr total [llength [lindex $unit 2]]
}
set chains {}
set strip {}
set count 0
foreach unit $sorted {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$count * $scan_chains_clk >= $total * ([llength $chains] + 1) && [llength $chains] < $scan_chains_clk - 1} {
    lappend chains [serpentine $strip]
    set strip {}
  }
}
lappend chains [serpentine $strip]
set ring_chain [serpentine $units(ring_clk)]

# STITCHING
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set chain_flops {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  dict set chain_flops $index [lindex $chains $index]
}
dict set chain_flops $scan_chain_ring $ring_chain

set port_buffer [$db findMaster [lindex $buffer_cell 0]]

# The interface has scan_out low in functional use, as the RTL ties it, so each chain's last flop reaches
# its port through an AND with test_mode, taken behind the port's own buffer.
set test_mode_net [[$block findBTerm test_mode] getNet]
set test_mode_loads [$test_mode_net getITerms]
if {[llength $test_mode_loads] == 1 && [[[[lindex $test_mode_loads 0] getInst] getMaster] getName] eq [lindex $buffer_cell 0]} {
  set test_mode_buffer [[lindex $test_mode_loads 0] getInst]
  set test_mode_net [[$test_mode_buffer findITerm [lindex $buffer_cell 2]] getNet]
}
set and_master [$db findMaster [lindex $scan_out_gate_cell 0]]

dict for {index order} $chain_flops {
  # The scan input drove nothing until now, so it gets its port buffer here.
  set scan_in [$block findBTerm scan_in\[$index\]]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_${index}_buffer]
  [$buffer findITerm [lindex $buffer_cell 1]] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_${index}_buffered]
  [$buffer findITerm [lindex $buffer_cell 2]] connect $previous
  place_at_pin $buffer $scan_in
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN]]
  }

  # The RTL ties scan_out low. The port now takes the gated last flop through a port buffer, and the tie cell goes.
  set scan_out [$block findBTerm scan_out\[$index\]]
  set gate [odb::dbInst_create $block $and_master scan_out_${index}_gate]
  [$gate findITerm [lindex $scan_out_gate_cell 1]] connect $previous
  [$gate findITerm [lindex $scan_out_gate_cell 2]] connect $test_mode_net
  set previous [odb::dbNet_create $block scan_out_${index}_gated]
  [$gate findITerm [lindex $scan_out_gate_cell 3]] connect $previous
  place_at_pin $gate $scan_out
  set port_net [$scan_out getNet]
  set driver [[$port_net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] eq [lindex $buffer_cell 0]} {
    set buffer_input [$driver findITerm [lindex $buffer_cell 1]]
    set tied [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set tied $port_net
    set buffer [odb::dbInst_create $block $port_buffer scan_out_${index}_buffer]
    set buffered [odb::dbNet_create $block scan_out_${index}_buffered]
    $scan_out disconnect
    $scan_out connect $buffered
    [$buffer findITerm [lindex $buffer_cell 2]] connect $buffered
    [$buffer findITerm [lindex $buffer_cell 1]] connect $previous
    place_at_pin $buffer $scan_out
  }
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[$tied getFirstOutput] getInst]
    odb::dbNet_destroy $tied
  }
  puts "Scan: chain $index on [expr {$index == $scan_chain_ring ? "ring_clk" : "clk"}], [llength $order] flops"
}
