source [file join [file dirname [info script]] openroad.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
load_stage $out/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK REGIONS
set regions [clock_regions $block]
set band [trunk_band $block $regions]
set index 0
foreach region $regions {
  puts [format "Clock region %d: %.2f %.2f %.2f %.2f um%s" $index {*}[lmap value $region {expr {$value / double($dbu)}}] \
    [expr {$index == $band ? ", trunk band" : ""}]]
  incr index
}

# SRAM CLOCK GATES OFF THE TREE
# Each SRAM wrapper gates its macro's clock. The gate's clock pin is taken off the net before the tree is planned,
# so the gate joins no branch group, and is hung on the register tree beside its macro once the tree is built.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set macro_pin [sta::sta_to_db_pin $pin]
    set gate [[[$macro_pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [[$macro_pin getNet] getITerms]] != 2} {
      error "SRAM clock: [$inst getName] is not driven by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend sram_clocks $gate_clock [$gate_clock getNet] $macro_pin
    lappend sram_gates $gate
    $gate_clock disconnect
  }
}

# STRAP PAIRS
# A clock buffer draws more current than any other cell, and its rails reach the grid only where an M5 strap
# crosses them. Halfway between two straps the 18 nm rails of one BUFx24 made the block's worst drop (5.25 mV on
# VDD in r15), so the tree's buffers are centred under the nearest pair of VDD and VSS straps.
set strap_pairs {}
foreach strap_net {VDD VSS} {
  set centres($strap_net) {}
  foreach swire [[$block findNet $strap_net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend centres($strap_net) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set centres($strap_net) [lsort -integer -unique $centres($strap_net)]
}
foreach power_x $centres(VDD) {
  set ground_x [lindex $centres(VSS) 0]
  foreach x $centres(VSS) {
    if {abs($x - $power_x) < abs($ground_x - $power_x)} {
      set ground_x $x
    }
  }
  lappend strap_pairs [expr {($power_x + $ground_x) / 2}]
}
if {[llength $strap_pairs] < 10} {
  error "Strap pairs: [llength $strap_pairs] M5 strap pairs found"
}

proc row_at {x row_y} {
  set found ""
  set distance inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $row_y} {
      continue
    }
    set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    if {$gap < $distance} {
      set found $row
      set distance $gap
    }
  }
  return $found
}

# Straps over a macro reach no row. A leaf buffer centred under the pair just beyond a row's end was legalized onto
# the row's first site, 5.2 um of rail from the first strap that reaches the row, and its pin read the block's worst
# drop (5.46 mV on VSS, r23). Only pairs that cross the cell's own row are taken.
proc row_pairs {master row} {
  set half [expr {[$master getWidth] / 2}]
  set box [$row getBBox]
  set pairs {}
  foreach centre $::strap_pairs {
    if {$centre - $half >= [$box xMin] && $centre + $half <= [$box xMax]} {
      lappend pairs $centre
    }
  }
  return $pairs
}

proc strap_pair_left {master x row} {
  set width [$master getWidth]
  set pairs [row_pairs $master $row]
  if {![llength $pairs]} {
    error "Strap pairs: no pair crosses row [$row getName]"
  }
  set best [lindex $pairs 0]
  foreach centre $pairs {
    if {abs($centre - $x - $width / 2) < abs($best - $x - $width / 2)} {
      set best $centre
    }
  }
  return [expr {$best - $width / 2}]
}

# A gate copy stays at its registers' centre, but no further out than the outermost pairs of its row.
proc within_pairs {master x y} {
  set pairs [row_pairs $master [row_at $x [expr {($y / 270) * 270}]]]
  if {![llength $pairs]} {
    return $x
  }
  set half [expr {[$master getWidth] / 2}]
  return [expr {min(max($x, [lindex $pairs 0] - $half), [lindex $pairs end] - $half)}]
}

proc move_clock_buffer {buffer x y {under_straps 1}} {
  set row_y [expr {($y / 270) * 270}]
  set row [row_at $x $row_y]
  if {$row eq ""} {
    error "Clock buffer: no row at [expr {$row_y / 1000.0}] um for [$buffer getName]"
  }
  $buffer setOrient [$row getOrient]
  if {$under_straps} {
    set x [strap_pair_left [$buffer getMaster] $x $row]
  }
  $buffer setLocation [expr {($x / 54) * 54}] $row_y
  $buffer setPlacementStatus PLACED
}

# CLOCK GATE SPLIT
# A gate drives up to 1,756 registers spread over the whole block, and the tree builder gave each gate a tree of
# its own from the gate's place, up to 560 ps later than the free registers (r05). Each gate's registers are split
# by region and location into groups, and each group gets a copy of the gate at its centre, so a gate is a leaf of
# the tree and no gate's net leaves its region.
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

set gate_master [[ord::get_db] findMaster $clock_gate_split_cell]
set gates_before 0
set gates_added 0
set inner_gates {}
set outer_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $sram_gates} {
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
  # A copy that drives gates stands where a level buffer would, and at 22 gates its output slew reached 144 ps.
  set groups {}
  foreach sinks [list $registers $gates] size [list $clock_gate_group_size $clock_gate_gate_loads] {
    set by_region {}
    foreach sink $sinks {
      dict lappend by_region [region_of $regions {*}[lrange $sink 1 2]] $sink
    }
    dict for {region members} $by_region {
      lappend groups {*}[split_sinks $members $size [expr {$clock_gate_group_span * $dbu}]]
    }
  }
  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] / 270) * 270}]
    set x [expr {([within_pairs $gate_master [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $y] / 54) * 54}]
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

# CLOCK TRUNKS
# Each clock runs from an entry buffer at its pin into the trunk band, the one macro-free strip across the core,
# and west along it to a root buffer. The root net, and a second net from the pin for the eastern part, stay in the
# band and drive one branch buffer for each group of the clock's sinks, on the band's edge under or over the
# group's region, and each branch's net crosses only that edge.
# Each branch then drives a planned tree over its own group of sinks, so no clock net leaves its region.
proc place_clock_buffer {master name x y {under_straps 1}} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  move_clock_buffer $buffer $x $y $under_straps
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set band_box [lindex $regions $band]
lassign $band_box band_left band_bottom band_right band_top
set band_middle [expr {($band_bottom + $band_top) / 2}]
set row_height 270

proc branch_location {region group} {
  global regions band band_bottom band_top row_height dbu
  lassign [lindex $regions $region] x0 y0 x1 y1
  set xs [lmap member $group {lindex $member 1}]
  set ys [lmap member $group {lindex $member 2}]
  set x [expr {min(max([tcl::mathop::+ {*}$xs] / [llength $xs], $x0 + $dbu), $x1 - 3 * $dbu)}]
  if {$region == $band} {
    set y [expr {min(max([tcl::mathop::+ {*}$ys] / [llength $ys], $y0 + $row_height), $y1 - 2 * $row_height)}]
  } elseif {$y0 == $band_top} {
    set y [expr {$band_top - $row_height}]
  } elseif {$y1 == $band_bottom} {
    set y $band_bottom
  } else {
    error "Clock trunk: region $region does not touch the trunk band"
  }
  return [list $x $y]
}
set branch_groups {}
set trunk_branches {}
set entry_rows {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]

  # Sinks by region
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend sinks [region_of $regions $x $y] [list $iterm $x $y]
    }
  }
  # Entry buffer
  # The port's BUFx2 driver saw the 25 fF wire to the tree's root and took 100 ps (r06), so a buffer sits
  # beside the pin, on the band's nearest row.
  # The clock pins lie 1 um apart above the band, so each port's entry and east buffers take two rows of their own.
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set entry_y [expr {min(max($pin_y, $band_bottom), $band_top - $row_height) - 2 * $row_height * [llength $entry_rows]}]
  lappend entry_rows $entry_y
  set entry_x [expr {$pin_x - [[[ord::get_db] findMaster $cts_entry_buffer] getWidth] - 2 * $dbu}]
  set entry [place_clock_buffer $cts_entry_buffer ${port}_entry_buffer $entry_x $entry_y 0]
  $entry setPlacementStatus FIRM
  [$entry findITerm A] connect $port_net
  set entry_net [clock_net ${port}_entry]
  [$entry findITerm Y] connect $entry_net

  # Branches
  # A region's sinks are split into groups no wider than a branch span, and each group's branch sits at the
  # group's mean x, on the band row next to the region, or at the group's centre for the band itself. A region
  # that does not touch the band would need a net across a macro, so it stops the run.
  set branches {}
  dict for {region members} $sinks {
    set group_index 0
    foreach group [split_sinks $members $cts_branch_size [expr {round($cts_branch_span * $dbu)}]] {
      lassign [branch_location $region $group] x y
      set name ${port}_branch_${region}_$group_index
      set branch [place_clock_buffer $cts_branch_buffer $name $x $y]
      set branch_net [clock_net ${name}_clock]
      [$branch findITerm Y] connect $branch_net
      dict set branches $name [list $branch $x $y]
      dict lappend trunk_branches $port,$region $branch
      lappend branch_groups $branch $group
      puts [format "Clock trunk: %s region %d, %d sinks, branch %s at %.2f %.2f um" $port $region [llength $group] \
        $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr group_index
    }
  }

  # Root and east buffer
  # The root sits in the band midway between the entry buffer and the westmost branch, which splits the longest
  # path into two equal wires, and drives the branches west of it. The branches east of the root hang on a second
  # buffer beside the pin. With one root midway between all branches, the north-east branches were the latest,
  # 90 um east of it, and with them on the entry net the root's input slew rose from 96 to 140 ps (ck trials).
  set westmost [lindex [lsort -integer [lmap {name branch} $branches {lindex $branch 1}]] 0]
  set root_x [expr {($entry_x + $westmost) / 2}]
  set root [place_clock_buffer $cts_root_buffer ${port}_root_buffer $root_x $band_middle]
  [$root findITerm A] connect $entry_net
  set root_net [clock_net ${port}_root]
  [$root findITerm Y] connect $root_net
  set east [place_clock_buffer $cts_entry_buffer ${port}_east_buffer $entry_x [expr {$entry_y - $row_height}] 0]
  [$east findITerm A] connect $port_net
  set east_net [clock_net ${port}_east]
  [$east findITerm Y] connect $east_net
  dict for {name branch} $branches {
    [[lindex $branch 0] findITerm A] connect [expr {[lindex $branch 1] < $root_x ? $root_net : $east_net}]
  }
  puts [format "Clock root: %s at %.2f um" $port [expr {$root_x / double($dbu)}]]
}
global_connect
detailed_placement

# REGION TREES
# Below each branch the tree has two levels. Registers are grouped into leaves of at most cts_leaf_size within
# cts_leaf_span, each driven by a leaf buffer at its centre. Leaf buffers and the gate copies that drive registers
# are grouped the same way under level buffers, which hang on the branch. A gate copy that drives only other gates
# hangs on the branch itself, so every register is three stages below its branch, gated or not.
proc connect_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc group_centre {group} {
  set xs [lmap member $group {lindex $member 1}]
  set ys [lmap member $group {lindex $member 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set leaf_count 0
set level_count 0
foreach {branch group} $branch_groups {
  set branch_net [[$branch findITerm Y] getNet]
  set registers {}
  set leaf_gates {}
  set upper_gates {}
  foreach sink $group {
    set inst [[lindex $sink 0] getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $sink
      continue
    }
    set drives_gates 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set drives_gates 1
      }
    }
    if {$drives_gates} {
      lappend upper_gates $sink
    } else {
      lappend leaf_gates $sink
    }
  }

  # Leaves
  set leaves $leaf_gates
  set leaf_groups [expr {[llength $registers] ? [split_sinks $registers $cts_leaf_size \
    [expr {round($cts_leaf_span * $dbu)}]] : {}}]
  foreach leaf_group $leaf_groups {
    lassign [group_centre $leaf_group] x y
    set buffer [place_clock_buffer $cts_leaf_buffer clock_leaf_$leaf_count $x $y]
    set net [clock_net clock_leaf_${leaf_count}_clock]
    [$buffer findITerm Y] connect $net
    connect_sinks $leaf_group $net
    lappend leaves [list [$buffer findITerm A] $x $y]
    incr leaf_count
  }

  # Levels
  set level_groups [expr {[llength $leaves] ? [split_sinks $leaves $cts_level_size \
    [expr {round($cts_level_span * $dbu)}]] : {}}]
  foreach level_group $level_groups {
    lassign [group_centre $level_group] x y
    set buffer [place_clock_buffer $cts_level_buffer clock_level_$level_count $x $y]
    set net [clock_net clock_level_${level_count}_clock]
    [$buffer findITerm Y] connect $net
    connect_sinks $level_group $net
    [$buffer findITerm A] connect $branch_net
    incr level_count
  }
  connect_sinks $upper_gates $branch_net

  # Branch split by load
  # The block-LMS engine's gate has a copy for every six of its inner gates, and in 1.2 one branch of the
  # north-west region carried 27 gate copies with 8 level buffers, 35 loads over 50 x 65 um. That net reached its far
  # loads 82 ps after the branch's output with a 260 ps slew, and the branch was the latest by 50 ps (r21), so a
  # branch with more than cts_branch_loads loads is split into parts, each with a buffer of its own on the band.
  set loads {}
  foreach iterm [$branch_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] > $cts_branch_loads} {
    regexp {^(.*)_branch_(\d+)_\d+$} [$branch getName] -> port region
    set input_net [[$branch findITerm A] getNet]
    set parts [split_sinks $loads $cts_branch_loads [expr {round($cts_branch_span * $dbu)}]]
    set part_index 0
    foreach part $parts {
      lassign [branch_location $region $part] x y
      if {$part_index == 0} {
        set part_branch $branch
        move_clock_buffer $branch $x $y
      } else {
        set name ${port}_branch_${region}_[llength [dict get $trunk_branches $port,$region]]
        set part_branch [place_clock_buffer $cts_branch_buffer $name $x $y]
        [$part_branch findITerm A] connect $input_net
        [$part_branch findITerm Y] connect [clock_net ${name}_clock]
        dict lappend trunk_branches $port,$region $part_branch
        connect_sinks $part [[$part_branch findITerm Y] getNet]
      }
      puts [format "Branch split: %s part %d, %d loads, branch %s at %.2f %.2f um" [$branch getName] $part_index \
        [llength $part] [$part_branch getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr part_index
    }
  }
}
set_propagated_clock [all_clocks]
detailed_placement
puts "Region trees: $level_count level buffers, $leaf_count leaf buffers"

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

# SRAM CLOCK GATES ON THE REGISTER TREE
# Each SRAM's gate stands beside its clock pin, fed from the input of the nearest flop leaf buffer of its own
# region's tree, so the macro's 25 fF clock pin loads no register leaf and sees about the registers' latency.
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

# An SRAM in a pin channel without registers or rows takes its gate from the band's tree, and the gate is
# legalized onto the band's nearest row at the channel.
set sram_gate_master [[ord::get_db] findMaster $clock_gate_split_cell]
foreach {iterm net macro_pin} $sram_clocks {
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set port [[lindex [$net getBTerms] 0] getName]
  set region [region_of $regions $pin_x $pin_y]
  if {![dict exists $trunk_branches $port,$region]} {
    lassign [lindex $regions $region] x0 y0 x1 y1
    if {$y0 != $band_top && $y1 != $band_bottom} {
      error "SRAM clock: [[$iterm getInst] getName] is in region $region, which has no registers and does not touch the band"
    }
    set region $band
  }
  set nearest ""
  set nearest_distance 1e30
  set leaves {}
  foreach branch [dict get $trunk_branches $port,$region] {
    lappend leaves {*}[leaf_buffers [[$branch findITerm Y] getNet]]
  }
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set gate [$iterm getInst]
  $gate swapMaster $sram_gate_master
  $iterm connect [[$nearest findITerm A] getNet]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "SRAM clock: %s through %s, fed beside %s, %.1f um away" [[$macro_pin getInst] getName] \
    [$gate getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
detailed_placement

# REGION TRIM
# The branches differ in distance from the root and in the depth of their trees. A branch whose registers are
# early on average against the latest branch's mean gets small buffers at its input, one a pass, until it is within
# half a buffer's delay of that mean.
proc branch_of {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    return NULL
  }
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^(ring_)?clk_branch_\d+_\d+$} [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return NULL
}

proc branch_means {clock} {
  set latencies {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    if {$branch ne "NULL"} {
      dict lappend latencies $branch [get_property $pin arrival_max_rise]
    }
  }
  return [dict map {branch values} $latencies {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

estimate_parasitics -placement
foreach clock {clk ring_clk} {
  set means [branch_means $clock]
  set region_target [lindex [lsort -real [dict values $means]] end]
  dict for {branch mean} $means {
    puts [format "Region tree: %s %s, branch input at %.1f ps, mean %.1f ps" $clock [$branch getName] \
      [get_property [get_pins [$branch getName]/A] arrival_max_rise] $mean]
  }
  set trimmed 0
  while {1} {
    set added 0
    dict for {branch mean} $means {
      if {$mean < $region_target - $cts_trim_step / 2} {
        set input [$branch findITerm A]
        lassign [$branch getLocation] x y
        add_clock_buffer $cts_trim_buffer [$input getNet] $input region_trim_${clock}_$trimmed $x $y
        incr trimmed
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    set means [branch_means $clock]
  }
  dict for {branch mean} $means {
    puts [format "Region trim: %s %s, branch input at %.1f ps, mean %.1f ps" $clock [$branch getName] \
      [get_property [get_pins [$branch getName]/A] arrival_max_rise] $mean]
  }
  puts [format "Region trim: %s, %d buffers to %.1f ps" $clock $trimmed $region_target]
}
detailed_placement

# SKEW TRIM
# Each leaf driver, a leaf buffer, an SRAM's copy or a gate copy, that is early against the latest tenth gets
# small buffers at its clock input, one a pass. A driver is held back by the latest register below it, through
# any gates, because a trim there delays them too and made the latest registers 65 ps later (r06).
proc leaf_latencies {clock} {
  set latencies {}
  set latest_below {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "Skew trim: [get_full_name $pin] has no clock driver"
    }
    set inst [[$net getFirstOutput] getInst]
    dict lappend latencies $inst $arrival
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
  set means [dict map {leaf values} $latencies {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  return [list $means $latest_below]
}

estimate_parasitics -placement
lassign [leaf_latencies clk] leaf_means latest_below
set sorted_means [lsort -real [dict values $leaf_means]]
set latency_target [lindex $sorted_means [expr {int($cts_trim_percentile * [llength $sorted_means])}]]
set trimmed 0
for {set pass 0} {$pass < $cts_trim_passes} {incr pass} {
  set added 0
  dict for {leaf mean} $leaf_means {
    if {$mean < $latency_target - $cts_trim_step / 2 &&
        [dict get $latest_below $leaf] + $cts_trim_step <= $latency_target + $cts_trim_step / 2} {
      set input [$leaf findITerm A]
      if {$input eq "NULL"} {
        set input [$leaf findITerm CLK]
      }
      lassign [$leaf getLocation] x y
      add_clock_buffer $cts_trim_buffer [$input getNet] $input clock_trim_$trimmed $x $y
      incr trimmed
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  lassign [leaf_latencies clk] leaf_means latest_below
}
detailed_placement
estimate_parasitics -placement
puts [format "Skew trim: leaves from %.1f to %.1f ps, %d buffers in %d passes up to %.1f ps" \
  [lindex $sorted_means 0] [lindex $sorted_means end] $trimmed $pass $latency_target]

# PORT BUDGETS FROM THE TREE
# With the tree built, at_mean_arrival in the interface SDC gives each port delay a register's clock pin as reference.
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
  read_sdc $sdc
}

# SCAN CHAIN ORDER
# Each chain is reordered leaf by leaf, and keeps its flops, its ends and its serpentine. The chains are stitched at
# placement, before the leaves exist, and in r11 half of the hops went from one leaf to another. A hop's only delay
# is the flop's clock-to-output, so at the fast corner 84% of those hops fell short of the hold repair margin,
# against 63% of the hops within one leaf.
proc scan_load {net} {
  global visited_buffers
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_*_gate [$inst getName]]} {
          return $iterm
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend visited_buffers $inst
          lappend next [[$inst findITerm [lindex $::buffer_cell 2]] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# A flop that samples the other domain or a flop outside the chains keeps the flop that follows it, as stitched,
# so a synchronizer's first stage still feeds nothing but its second stage.
proc samples_outside {inst domains} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] findMTerm QN] ne "NULL"} {
      return [expr {![dict exists $domains $driver] || [dict get $domains $driver] ne [dict get $domains $inst]}]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc clock_leaf {inst} {
  return [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
}

set visited_buffers {}
set chains {}
set domains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set first_net [[[$block findInst scan_in_${index}_buffer] findITerm [lindex $buffer_cell 2]] getNet]
  set net $first_net
  set chain {}
  while {1} {
    set load [scan_load $net]
    if {$load eq ""} {
      error "Scan order: chain $index stops at [$net getName]"
    }
    if {[string match scan_out_* [[$load getInst] getName]]} {
      break
    }
    lappend chain [$load getInst]
    dict set domains [$load getInst] [expr {$index == $scan_chain_ring}]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  dict set chains $index [list $first_net $chain $load]
}

source [file join [file dirname [info script]] port_registers.tcl]
set port_register_insts [dict values [port_registers]]
proc unit_holds_port_register {unit} {
  foreach inst $unit {
    if {$inst in $::port_register_insts} {
      return 1
    }
  }
  return 0
}

set hops_across_before 0
set hops_across_after 0
set tails_moved 0
dict for {index found} $chains {
  lassign $found first_net chain end_input

  # Units and their leaves
  set units {}
  foreach inst $chain {
    if {[llength $units] && [llength [lindex $units end]] == 1 && [samples_outside [lindex $units end end] $domains]} {
      lset units end [concat [lindex $units end] [list $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set leaves {}
  set half [expr {[llength $units] / 2}]
  set position 0
  foreach unit $units {
    set leaf [clock_leaf [lindex $unit 0]]
    dict lappend leaves $leaf [list $unit [lindex [[lindex $unit 0] getLocation] 0] [expr {$position < $half}]]
    incr position
  }

  # The westward half runs in falling x and the eastward half in rising x, as stitched. A leaf goes to the half
  # that holds most of its flops.
  set westward {}
  set eastward {}
  dict for {leaf members} $leaves {
    set xs [lmap member $members {lindex $member 1}]
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set west_count [tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]
    if {2 * $west_count >= [llength $members]} {
      lappend westward [list $mean [lsort -integer -decreasing -index 1 $members]]
    } else {
      lappend eastward [list $mean [lsort -integer -index 1 $members]]
    }
  }
  # Within a leaf, each unit is followed by the nearest one left.
  set unit_order {}
  lassign [[[$first_net getFirstOutput] getInst] getLocation] here_x here_y
  foreach group [concat [lsort -integer -decreasing -index 0 $westward] [lsort -integer -index 0 $eastward]] {
    set left [lmap member [lindex $group 1] {lindex $member 0}]
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set candidate 0
      foreach unit $left {
        lassign [[lindex $unit 0] getLocation] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
        incr candidate
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend unit_order $unit
      lassign [[lindex $unit end] getLocation] here_x here_y
    }
  }
  # The chain ends on a unit that holds no port register, the one nearest the scan output gate. A port register
  # at the end drives the gate as well as its pin: up_q[3] and up_q[4] so missed the stack's output budget by
  # 182 and 200 ps, against about 150 ps for their neighbours (r25).
  if {[unit_holds_port_register [lindex $unit_order end]]} {
    lassign [[$end_input getInst] getLocation] gate_x gate_y
    set best ""
    set best_distance inf
    set candidate 0
    foreach unit $unit_order {
      if {![unit_holds_port_register $unit]} {
        lassign [[lindex $unit end] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      incr candidate
    }
    if {$best eq ""} {
      error "Scan order: every unit of chain $index holds a port register"
    }
    set unit_order [concat [lreplace $unit_order $best $best] [list [lindex $unit_order $best]]]
    incr tails_moved
  }
  set order [concat {*}$unit_order]
  if {[llength $order] != [llength $chain]} {
    error "Scan order: chain $index has [llength $chain] flops, reordered [llength $order]"
  }

  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr hops_across_before [expr {[clock_leaf [lindex $chain $i]] ne [clock_leaf [lindex $chain [expr {$i - 1}]]]}]
    incr hops_across_after [expr {[clock_leaf [lindex $order $i]] ne [clock_leaf [lindex $order [expr {$i - 1}]]]}]
  }

  # Restitch
  set previous $first_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $end_input disconnect
  $end_input connect $previous
}

# Buffers that carried only a hop have no load left and are removed.
set removed 0
foreach buffer [lsort -unique $visited_buffers] {
  set net [[$buffer findITerm [lindex $buffer_cell 2]] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
estimate_parasitics -placement
puts "Scan order: $hops_across_before hops across leaves before, $hops_across_after after, $removed buffers removed,\
  $tails_moved chain ends moved off port registers"

# TIMING REPAIR
# scan_en is left free during repair, so shift paths get hold repair alongside the functional ones.
# The fast corner's hold and the slow corner's setup are both repaired, with margin for routing.
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [info script]] input_hold.tcl]
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap -verbose

# The platform bars the HB delay cells with the other weak cells. They are freed for hold repair,
# where one delay cell does the work of several buffers.
unset_dont_use $hold_delay_cells
# Scan hops, from one flop's QN straight to the next one's SI, have no logic whose delay routing could lower,
# and with the functional margin they took 7,900 of the 8,210 hold cells of the tree stage (r17), each toggling
# with its flop's data. They are left out of the first passes and repaired with a smaller margin after them.
# The SI checks stay live under scan_en = 0, since the cells' hold arcs on SI are not all conditioned on SE.
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name==SI"]
set_false_path -hold -to $scan_inputs

# One pass stopped with 700 endpoints short of the margin (RSZ-0064), and a second one mended them.
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent -verbose
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $cts_hold_buffer_percent -verbose
restore_input_hold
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
