source [file join [file dirname [info script]] openroad.tcl]
load_stage $out/4_place.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off the net here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# CLOCK ENTRY BUFFERS
# The port's BUFx2 driver saw the 25 fF wire to the tree's root and took 100 ps (r06), so a buffer is
# fixed beside each clock pin and the tree is built from its output.
set entry_master [[ord::get_db] findMaster $cts_entry_buffer]
set clock_roots {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set entry [odb::dbInst_create $block $entry_master ${port}_entry_buffer]
  set entry_net [odb::dbNet_create $block ${port}_entry]
  $entry_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $entry_net
  }
  [$entry findITerm A] connect $port_net
  [$entry findITerm Y] connect $entry_net
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set entry_x [expr {$pin_x - [$entry_master getWidth] - 2 * [$block getDbUnitsPerMicron]}]
  set entry_y [expr {($pin_y / 270) * 270}]
  # The buffer takes its row's orientation. In R0 on a flipped row its supply pins lay on the other rails
  # and shorted VDD to VSS (r08).
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $entry_y} {
      $entry setOrient [$row getOrient]
      break
    }
  }
  $entry setLocation [expr {($entry_x / 54) * 54}] $entry_y
  $entry setPlacementStatus FIRM
  lappend clock_roots ${port}_entry
}

# CLOCK GATE SPLIT
# A gate drives up to 1,756 registers spread over the whole block, and the tree builder gave each gate a tree of
# its own from the gate's place, up to 560 ps later than the free registers (r05). Each gate's registers are split
# by location into groups, and each group gets a copy of the gate at its centre, so a gate is a leaf of the tree.
proc split_sinks {sinks max_count max_span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_count && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_sinks [lrange $sorted $half end] $max_count $max_span]]
}

set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $clock_gate_split_cell]
set gates_before 0
set gates_added 0
set inner_gates {}
set outer_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend inner_gates $inst
  } else {
    lappend outer_gates $inst
  }
}

# Gates behind a gate are split first, and a gate's registers and its gates go to separate copies.
foreach inst [concat $inner_gates $outer_gates] {
  incr gates_before
  set output_net [[$inst findITerm GCLK] getNet]
  set registers {}
  set gates {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [list $iterm $x $y]
      } else {
        lappend registers [list $iterm $x $y]
      }
    }
  }
  set groups {}
  foreach sinks [list $registers $gates] {
    if {[llength $sinks]} {
      lappend groups {*}[split_sinks $sinks $clock_gate_group_size [expr {$clock_gate_group_span * $dbu}]]
    }
  }
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] / 54) * 54}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] / 270) * 270}]
    if {$index == 0} {
      set gate $inst
      $gate swapMaster $gate_master
    } else {
      set name [$inst getName]_split_$index
      set gate [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gates_added
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement
puts "Clock gate split: $gates_before gates, $gates_added copies added"

# CLOCK TREES
# Both clocks get their trees in one call, from the entry buffers to the registers and clock gates.
# Only the two trunks are listed, so each gate copy drives its registers directly and adds one stage, not three.
# Without non-default rules on the trunks, because repair_timing after the tree then stops with ODB-0445.
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets $clock_roots -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets -apply_ndr none

# GATES BEHIND GATES
# A copy that drives only other gates is moved one level up the register tree, to the input of the leaf
# buffer that drove it, so that registers behind two gates are not two stages later than free ones (r06).
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_loads 0
  set other_loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gate_loads
    } else {
      incr other_loads
    }
  }
  if {$gate_loads == 0 || $other_loads > 0} {
    continue
  }
  set clock_input [$inst findITerm CLK]
  set leaf [[[$clock_input getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set upper_net [[$leaf findITerm A] getNet]
  $clock_input disconnect
  $clock_input connect $upper_net
  incr moved
}
puts "Gates behind gates: $moved driving copies moved one level up"

# Buffers added to the built tree are joined by odb, since insert_buffer stops on its parasitics (EST-0104).
proc add_clock_buffer {master input_net load name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $load connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# SKEW TRIM
# Free registers hang one stage above the gate copies, and registers behind two gates in series two stages.
# Each leaf driver that is early against the latest tenth gets a chain of small buffers at its clock input.
# A driver that also feeds gates is held back by the latest register below those gates, because a trim
# there delays them too and made the latest registers 65 ps later (r06).
estimate_parasitics -placement
set leaf_latencies {}
set latest_below {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  dict lappend leaf_latencies [$driver getInst] $arrival
  set inst [$driver getInst]
  while {$inst ne "NULL"} {
    if {![dict exists $latest_below $inst] || [dict get $latest_below $inst] < $arrival} {
      dict set latest_below $inst $arrival
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      break
    }
    set gate_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$gate_driver eq "NULL"} {
      break
    }
    set inst [$gate_driver getInst]
  }
}
set leaf_means [dict map {leaf latencies} $leaf_latencies {
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}]
set sorted_means [lsort -real [dict values $leaf_means]]
set latency_target [lindex $sorted_means [expr {int($cts_trim_percentile * [llength $sorted_means])}]]
set trimmed 0
dict for {leaf mean} $leaf_means {
  set input [$leaf findITerm A]
  if {$input eq "NULL"} {
    set input [$leaf findITerm CLK]
  }
  set steps [expr {round(($latency_target - $mean) / $cts_trim_step)}]
  set room [expr {int(floor(($latency_target - [dict get $latest_below $leaf]) / $cts_trim_step + 0.5))}]
  lassign [$leaf getLocation] x y
  for {set step 1} {$step <= min($steps, $room)} {incr step} {
    add_clock_buffer $cts_trim_buffer [$input getNet] $input clock_trim_$trimmed $x $y
    incr trimmed
  }
}
puts [format "Skew trim: leaves from %.1f to %.1f ps, %d buffers up to %.1f ps" \
  [lindex $sorted_means 0] [lindex $sorted_means end] $trimmed $latency_target]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a copy of the nearest flop leaf buffer of its own net's tree, fed from that leaf's input,
# so the macro's 25 fF clock pin loads no register leaf and sees the registers' latency.
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        foreach load [$output getITerms] {
          if {[[[$load getInst] getMaster] findMTerm QN] ne "NULL" && $inst ni $leaves} {
            lappend leaves $inst
          }
        }
        lappend next $output
      }
    }
    set nets $next
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {iterm net} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  add_clock_buffer [[$nearest getMaster] getName] [[$nearest findITerm A] getNet] $iterm sram_clock_$index $pin_x $pin_y
  puts [format "SRAM clock: %s from a copy of %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] \
    [expr {$nearest_distance / double($dbu)}]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS FROM THE TREE
# With the tree built, at_mean_arrival in the interface SDC gives each port delay a register's clock pin as reference.
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
  read_sdc $sdc
}

# TIMING REPAIR
# scan_en is left free during repair, so shift paths get hold repair alongside the functional ones.
# The fast corner's hold and the slow corner's setup are both repaired, with margin for routing.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap -verbose

# The platform bars the HB delay cells with the other weak cells. They are freed for hold repair,
# where one delay cell does the work of several buffers.
unset_dont_use $hold_delay_cells
# One pass stopped with 700 endpoints short of the margin (RSZ-0064), and a second one mended them.
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent -verbose
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent -verbose
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
foreach clock {clk ring_clk} {
  report_clock_latency -clocks $clock -scenes slow
  set sinks [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"]
  set latencies [lsort -real [lmap pin $sinks {get_property $pin arrival_max_rise}]]
  puts [format "Clock %s, late arrival at the slow corner: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $clock \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $latencies 0] [lindex $latencies end] \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -path_group clk -scenes slow -fields {fanout cap slew} -digits 1
write_db $out/5_cts.odb
