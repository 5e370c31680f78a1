set out $::env(FLOW_OUT)
file mkdir $out/views
read_db $out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# ABSTRACT
# Each layer that the block uses is obstructed as one rectangle over the whole outline. Traced from the block's
# own shapes, the obstructions left free tracks between them, and a top could route through the block on M1 to M7.
write_abstract_lef -bloat_occupied_layers $out/views/rgc.lef

# PIN ACCESS WINDOWS
# Each signal pin keeps a window 0.3 um around it on its own layer and the layer above. Legs 162.27 um high (1.1),
# no whole number of M4 pitches, put the pins of legs 1 to 3 off the stack's tracks, and under a solid obstruction
# the router found no access point to them (DRT-0073). From 1.2 the leg is 3,240 M4 pitches high and the stack's
# legs keep their pins on its tracks, where the router reached them without windows too. The windows are kept for
# a top that places the leg off its tracks, and they cost nothing, since inside a window the block's own wires of
# other nets stay obstructed as drawn. Without those, a stack via dropped onto an M5 wire that runs over the west
# pins shorted four inputs of each off-grid leg.
set access_margin 0.3

proc read_lef_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc open_boxes {boxes width height} {
  set edges [list 0.0 $width]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -real -unique $edges]
  set open {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$right - $left <= 0.0005} {
      continue
    }
    set middle [expr {($left + $right) / 2}]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] < $middle && $middle < [lindex $box 2]} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set reach 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$low > $reach + 0.0005} {
        lappend open [list $left $reach $right $low]
      }
      set reach [expr {max($reach, $high)}]
    }
    if {$reach < $height - 0.0005} {
      lappend open [list $left $reach $right $height]
    }
  }
  return $open
}

set windows {}
set window_nets {}
set pin ""
set layer ""
set supply 0
foreach line [read_lef_lines $out/views/rgc.lef] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set supply 0
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    set supply 1
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$pin ne "" && !$supply && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    set index [lsearch $signal_layers $layer]
    if {$index < 0} {
      continue
    }
    foreach window_layer [lrange $signal_layers $index [expr {$index + 1}]] {
      dict lappend windows $window_layer [list [expr {max(0.0, $x1 - $access_margin)}] \
        [expr {max(0.0, $y1 - $access_margin)}] [expr {min($width, $x2 + $access_margin)}] \
        [expr {min($height, $y2 + $access_margin)}]]
      dict lappend window_nets $window_layer [[[$block findBTerm $pin] getNet] getName]
    }
  }
}

# SHAPES INSIDE THE WINDOWS
# Signal wires and vias, supply straps and macros, clipped to each window that they reach, except the shapes of
# the window's own pin net.
set block_shapes {}
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $wire_path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        foreach box [[$shape getTechVia] getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer ne "NULL" && [dict exists $windows [$box_layer getName]]} {
            dict lappend block_shapes [$box_layer getName] [list $name \
              [expr {([$point getX] + [$box xMin]) / double($dbu)}] [expr {([$point getY] + [$box yMin]) / double($dbu)}] \
              [expr {([$point getX] + [$box xMax]) / double($dbu)}] [expr {([$point getY] + [$box yMax]) / double($dbu)}]]
          }
        }
      } elseif {[dict exists $windows [[$path_shape cget -layer] getName]]} {
        dict lappend block_shapes [[$path_shape cget -layer] getName] [list $name \
          [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
          [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set box_layer [$box getTechLayer]
      if {[dict exists $windows [$box_layer getName]]} {
        dict lappend block_shapes [$box_layer getName] [list $name [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4} {
      if {[dict exists $windows $layer]} {
        dict lappend block_shapes $layer [list [$inst getName] [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

set window_obstructions {}
set clipped_count 0
dict for {layer boxes} $windows {
  if {![dict exists $block_shapes $layer]} {
    continue
  }
  foreach window $boxes net [dict get $window_nets $layer] {
    lassign $window wx1 wy1 wx2 wy2
    foreach shape [dict get $block_shapes $layer] {
      lassign $shape name sx1 sy1 sx2 sy2
      if {$name eq $net} {
        continue
      }
      set x1 [expr {max($wx1, $sx1)}]
      set y1 [expr {max($wy1, $sy1)}]
      set x2 [expr {min($wx2, $sx2)}]
      set y2 [expr {min($wy2, $sy2)}]
      if {$x2 - $x1 > 0.0005 && $y2 - $y1 > 0.0005} {
        dict lappend window_obstructions $layer [list $x1 $y1 $x2 $y2]
        incr clipped_count
      }
    }
  }
}

set text {}
set in_obstructions 0
set layer ""
foreach line [read_lef_lines $out/views/rgc.lef] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obstructions && [dict exists $windows $layer]
      && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]
      && $x1 <= 0.0005 && $y1 <= 0.0005 && $x2 >= $width - 0.0005 && $y2 >= $height - 0.0005} {
    foreach box [open_boxes [dict get $windows $layer] $width $height] {
      lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
    }
    if {[dict exists $window_obstructions $layer]} {
      foreach box [lsort -unique [dict get $window_obstructions $layer]] {
        lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
    }
    continue
  }
  lappend text $line
}
set channel [open $out/views/rgc.lef w]
puts -nonewline $channel [join $text \n]
close $channel

# READ BACK
set pin ""
set pin_layers {}
set in_obstructions 0
set obstruction_layer ""
set obstructions {}
foreach line [read_lef_lines $out/views/rgc.lef] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pin_layers $pin {}
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    dict lappend pin_layers $pin $layer
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> obstruction_layer]} {
    dict lappend obstructions $obstruction_layer
  } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict lappend obstructions $obstruction_layer [list $x1 $y1 $x2 $y2]
  }
}

# PIN LAYERS
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
set faults {}
foreach bterm [$block getBTerms] {
  if {![dict exists $pin_layers [$bterm getName]]} {
    lappend faults "[$bterm getName] has no pin"
  }
}
dict for {name layers} $pin_layers {
  set allowed [expr {$name in $supply_nets ? {M7} : $signal_layers}]
  if {![llength $layers]} {
    lappend faults "$name has no shape"
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $allowed} {
      lappend faults "$name is on $layer"
    }
  }
}
foreach name $supply_nets {
  if {![dict exists $pin_layers $name]} {
    lappend faults "supply $name has no pin"
  }
}

# OBSTRUCTIONS
# Every point of the outline must be obstructed on M1 to M7, or lie in a pin access window.
foreach layer $signal_layers {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  if {![llength $boxes]} {
    lappend faults "$layer has no obstruction"
    continue
  }
  if {[dict exists $windows $layer]} {
    lappend boxes {*}[dict get $windows $layer]
  }
  set open [open_boxes $boxes $width $height]
  if {[llength $open]} {
    lappend faults "$layer is open at [format {%.3f %.3f %.3f %.3f} {*}[lindex $open 0]]"
  }
}

if {[llength $faults]} {
  error "Views: rgc.lef breaks the pin layers or obstructions: [join $faults {, }]"
}
set window_count [llength [concat {*}[dict values $windows]]]
puts "Views: rgc.lef has [dict size $pin_layers] pins, supplies [join $supply_nets { and }] on M7, obstructions\
  over the whole outline on [join $signal_layers { }] but for $window_count pin access windows, in which\
  $clipped_count shapes of other nets stay obstructed"
