source flow/platform.tcl
set block_name [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "rgc"}]
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/$block_name/settings.tcl"}]
source $settings
set placed_database $::env(FLOW_DATABASE)
set floorplan_database [expr {[info exists ::env(FLOW_FLOORPLAN)] ? $::env(FLOW_FLOORPLAN) : [file join [file dirname $placed_database] 2_floorplan.odb]}]
foreach file [list $settings $placed_database $floorplan_database] {
  if {![file readable $file]} {
    puts "FLOORPLAN CHECK FAIL: $file cannot be read"
    exit 1
  }
}
read_db $placed_database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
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
    set gate [$driver getInst]
    # The tree stage splits clock gates into stronger ones (clock_gate_split_cell).
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $gate]] == 1} {
      set net [[lindex [signal_inputs $gate] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# UTILIZATION AT FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_database
set floorplan_block [[$floorplan getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$used / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
puts [format "Utilization at floorplan: %.1f%% (target %.1f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
if {abs($utilization - $core_utilization) > 0.02} {
  lappend failures [format "utilization at floorplan is %.1f%%, not within 2 points of %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# FROZEN OUTLINE
lassign $frozen_core frozen_width frozen_height
set core_box [$block getCoreArea]
if {[$core_box dx] != round($frozen_width * $dbu) || [$core_box dy] != round($frozen_height * $dbu)} {
  lappend failures [format "core is %.3f x %.3f um, not the frozen %.3f x %.3f um" [expr {[$core_box dx] / double($dbu)}] \
    [expr {[$core_box dy] / double($dbu)}] $frozen_width $frozen_height]
}

# KEEP-OUT
set keepout [list 0 [expr {[$die yMax] - round($keepout_size * $dbu)}] [expr {round($keepout_size * $dbu)}] [$die yMax]]
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend failures "instance [$inst getName] lies in the north-west keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    lappend failures "row [$row getName] reaches into the north-west keep-out"
  }
}
for {set level 1} {$level <= 7} {incr level} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M$level" && [$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
        && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend failures "no M$level routing blockage covers the north-west keep-out"
  }
}
set wire_decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape {*}$keepout]} {
        lappend failures "supply wiring of [$net getName] crosses the north-west keep-out"
        break
      }
    }
  }
  # The keep-out touches the die's west and north edges, so a wire that enters it ends inside it: each path
  # point of a routed net is tested. dbWire's bounding box reaches Tcl only as an opaque pointer.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_decoder begin $wire
    while {[set opcode [$wire_decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$wire_decoder getPoint] x y
        if {$x >= [lindex $keepout 0] && $x <= [lindex $keepout 2] && $y >= [lindex $keepout 1] && $y <= [lindex $keepout 3]} {
          lappend failures "net [$net getName] is wired through the north-west keep-out"
          break
        }
      }
    }
  }
}

# ROWS
# A row narrower than a tapped row would leave its cells without a tap.
foreach row [$block getRows] {
  if {[microns [[$row getBBox] dx]] < $row_min_width} {
    lappend failures [format "row %s is %.2f um wide, under %.1f um" [$row getName] [microns [[$row getBBox] dx]] $row_min_width]
  }
}

# PIN SIDES
set sides {
  west {ref_* obs_*}
  east {res_* up_* clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}
  south {sync_in ring_in_*}
  north {sync_out ring_out_*}
}
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend failures "port $name has no side in the pin plan or is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set on_edge [dict get {west 0 east 0 south 0 north 0} $side]
  switch $side {
    west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
    east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
    south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
    north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
  }
  if {!$on_edge} {
    lappend failures "port $name is not on the $side edge"
  }
  if {[overlaps $box {*}$keepout]} {
    lappend failures "port $name lies in the north-west keep-out"
  }
  dict set pin_x $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$layer getName] [$layer getDirection]]
}
set pairs {sync_in sync_out ring_in_frame ring_out_frame}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pairs ring_in_data\[$bit\] ring_out_data\[$bit\]
}
foreach {south north} $pairs {
  if {![dict exists $pin_x $south] || ![dict exists $pin_x $north]} {
    lappend failures "abutment pair $south and $north is incomplete"
    continue
  }
  lassign [dict get $pin_x $south] south_x south_layer south_direction
  lassign [dict get $pin_x $north] north_x north_layer north_direction
  if {$south_x != $north_x || $south_layer ne $north_layer} {
    lappend failures [format "abutment pair %s and %s differ: x %.3f on %s against x %.3f on %s" \
      $south $north [microns $south_x] $south_layer [microns $north_x] $north_layer]
  }
  if {$south_direction ne "VERTICAL"} {
    lappend failures "abutment pin $south is on $south_layer, not a vertical layer"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] <= $south_x && $south_x <= [[$inst getBBox] xMax]} {
      lappend failures "macro [$inst getName] stands between abutment pins $south and $north"
    }
  }
}

# MACROS
set upright {R0 MX MY R180}
set planned [concat $capture_macros $south_west_macros]
foreach {name orient} $planned {
  if {$orient ni $upright} {
    lappend failures "settings turn macro $name $orient, but only $upright keep its pins on M4"
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $planned] / 2} {
  lappend failures "the design has [llength $macros] macros and the settings place [expr {[llength $planned] / 2}]"
}
set channel_pitch 0.048
set site_width [expr {[[[[ord::get_db] findMaster $tap_cell] getSite] getWidth] / double($dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni $upright} {
    lappend failures "macro $name is $orient, but only $upright keep its pins on M4"
  }
  if {[dict exists $planned $name] && [dict get $planned $name] ne $orient} {
    lappend failures "macro $name is $orient, and the settings say [dict get $planned $name]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set master [[$inst getMaster] getName]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0 && [[$other getMaster] getName] ne $master
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
      lappend failures "macros $name and [$other getName] share a column"
    }
  }
  if {[dict exists $capture_macros $name] && [microns [expr {[$core yMax] - [$box yMax]}]] >= $channel_pitch} {
    lappend failures "capture macro $name is not flush with the north core edge"
  }
  if {[dict exists $south_west_macros $name] && [microns [expr {[$box yMin] - [$core yMin]}]] >= $channel_pitch} {
    lappend failures "south-west macro $name is not flush with the south core edge"
  }
}

# Each capture macro's pins face a neighbour's pins across a channel of 10 to 15 um, within a site.
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $capture_macros $name]} {
    continue
  }
  set box [$inst getBBox]
  set faces_east [expr {[$inst getOrient] in {MY R180}}]
  set facing ""
  foreach other $macros {
    set other_box [$other getBBox]
    set other_faces_east [expr {[$other getOrient] in {MY R180}}]
    if {$faces_east && !$other_faces_east && [$other_box xMin] >= [$box xMax]} {
      set channel [microns [expr {[$other_box xMin] - [$box xMax]}]]
    } elseif {!$faces_east && $other_faces_east && [$other_box xMax] <= [$box xMin]} {
      set channel [microns [expr {[$box xMin] - [$other_box xMax]}]]
    } else {
      continue
    }
    if {$facing eq "" || $channel < $facing} {
      set facing $channel
    }
  }
  if {$facing eq "" || $facing < 10.0 || $facing > 15.0 + $site_width} {
    lappend failures "capture macro $name has no facing pin channel of 10 to 15 um"
  }
}

# True for a scan input, and for the input of a single-input cell whose output reaches only a scan input in
# the same way: the hold cells that the tree and later stages put on a scan hop.
proc reaches_scan_input {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {[llength [signal_inputs $inst]] != 1 || [$inst findITerm QN] ne "NULL"} {
    return 0
  }
  set loads {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      if {[llength [[$output getNet] getBTerms]]} {
        return 0
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  return [expr {[llength $loads] == 1 && [reaches_scan_input [lindex $loads 0]]}]
}

# PORT REGISTERS
# Each port register lies within reach of its pin and drives its port alone. The scan input of the next
# flop in its chain, directly or through the hold cells of that hop, is the one other load allowed on the way.
source flow/port_registers.tcl
set port_register_map [port_registers]
set farthest 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $port_register_ports {
    incr matched [string match $pattern $name]
  }
  if {!$matched || $name in $port_register_shared} {
    continue
  }
  if {![dict exists $port_register_map $name]} {
    lappend failures "port $name reaches no register of its own through single loads"
    continue
  }
  set register [dict get $port_register_map $name]
  lassign [register_site $bterm] x y
  set box [$register getBBox]
  set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $port_register_reach} {
    lappend failures [format "port register %s of %s is %.1f um from its site by its pin, over %.1f um" \
      [$register getName] $name $distance $port_register_reach]
  }
  if {[$bterm getIoType] ne "OUTPUT" || $name in $port_register_read} {
    continue
  }
  set net [$bterm getNet]
  set next ""
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $next && ![reaches_scan_input $iterm]} {
        lappend failures "port register [$register getName] of $name also drives [[$iterm getInst] getName]"
      }
    }
    set next [[$net getFirstOutput] getInst]
    if {$next eq $register} {
      break
    }
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
set port_register_insts [dict values $port_register_map]
puts [format "Port registers: %d, farthest %.1f um from its site, reach %.1f um" [dict size $port_register_map] $farthest \
  $port_register_reach]

# SCAN CHAINS
set scan_masters [dict values $scan_twins]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    dict set scan_flops $inst 0
  }
}

# The last flop of a chain reaches its port through an AND with test_mode.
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

# The chain goes from each scan input through buffers, inverters and the test_mode gate to the next scan input.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {([llength [signal_inputs $inst]] == 1 && [$inst findITerm QN] eq "NULL")
          || ([regexp {^AND2} [[$inst getMaster] getName]] && [gated_by_test_mode $iterm])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set clk_lengths {}
for {set chain 0} {$chain <= $scan_chain_ring} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend failures "scan chain $chain has no scan input"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      lappend failures "scan chain $chain branches or breaks after [llength $next] ways at $length flops"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend failures "scan chain $chain ends on port $item"
      }
      break
    }
    if {![dict exists $scan_flops $item] || [dict get $scan_flops $item]} {
      lappend failures "scan chain $chain reaches [$item getName] twice or through a flop without scan"
      break
    }
    dict set scan_flops $item 1
    incr length
    set domain [clock_port $item]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  set expected [expr {$chain == $scan_chain_ring ? "ring_clk" : "clk"}]
  puts "Scan chain $chain: $length flops on $domains"
  if {$domains ne [list $expected]} {
    lappend failures "scan chain $chain runs on {$domains}, not on $expected alone"
  }
  if {$chain != $scan_chain_ring} {
    lappend clk_lengths $length
  }

  # A chain must not end on a port register: its output would drive the scan output gate as well as its port.
  if {$last ne "" && $last in $port_register_insts} {
    set ports [lmap {name register} $port_register_map {expr {$register eq $last ? $name : [continue]}}]
    lappend failures "scan chain $chain ends on [$last getName], the port register of [join $ports {, }]"
  }

  # A chain must not end on a flop that samples the other domain and feeds one flop, a synchronizer's first stage.
  if {$last ne ""} {
    set source_net [[$last findITerm D] getNet]
    set source [expr {$source_net eq "NULL" ? "NULL" : [$source_net getFirstOutput]}]
    while {$source ne "NULL" && [[$source getInst] findITerm CLK] eq "NULL" && [llength [signal_inputs [$source getInst]]] == 1} {
      set source [[[lindex [signal_inputs [$source getInst]] 0] getNet] getFirstOutput]
    }
    if {$source ne "NULL" && [[$source getInst] findITerm CLK] ne "NULL"
        && ([clock_port [$source getInst]] ne [clock_port $last] || [[[$source getInst] getMaster] getName] ni $scan_masters)} {
      lappend failures "scan chain $chain ends on [$last getName], which samples another domain"
    }
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  lappend failures "$unchained scan flops are on no chain"
}
if {[llength $clk_lengths] != $scan_chains_clk} {
  lappend failures "[llength $clk_lengths] clk chains, the settings ask for $scan_chains_clk"
} elseif {[llength $clk_lengths]} {
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  if {$longest - $shortest > max(3, 0.05 * $longest)} {
    lappend failures "clk chains are unbalanced, $shortest to $longest flops"
  }
}

# ROUTING LAYERS
set top_level [[$tech findLayer M7] getRoutingLevel]
if {$max_routing_layer ne "M7"} {
  lappend failures "the settings route signals up to $max_routing_layer, not M7"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "port [$bterm getName] has a pin on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "net [$net getName] has wiring on [[$shape getTechLayer] getName], above M7"
        break
      }
    }
  }
}

foreach failure $failures {
  puts "FLOORPLAN CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "FLOORPLAN CHECK PASS"
