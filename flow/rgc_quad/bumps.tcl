source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_OUT)/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# BUMP LATTICE
# The bumps sit on a lattice of half the bump pitch centred on the die, VDD at even places in both directions and
# VSS at odd ones, so each rail is a square grid at the bump pitch and VSS is shifted by half a pitch both ways.
# Started at the die's corner, the grid of the 1.2 stack lost its east column of VDD bumps and left 42.7 um
# between the last one and the east edge.
set half_pitch [expr {$bump_pitch / 2}]
foreach {axis length} [list x $die_width y $die_height] {
  set steps($axis) [expr {int(floor(($length - $bump_pad) / $half_pitch + 1e-9))}]
  set start($axis) [expr {($length - $steps($axis) * $half_pitch) / 2}]
}
puts [format "Bumps: lattice from %.3f, %.3f um, %d x %d places" $start(x) $start(y) [expr {$steps(x) + 1}] \
  [expr {$steps(y) + 1}]]

# STRAPS UNDER THE PADS
# Each pad feeds every top-layer strap of its own net that runs under it, at the pad's centre line.
set lines {}
foreach {net parity} {VDD 0 VSS 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $bump_layer} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  for {set row $parity} {$row <= $steps(y)} {incr row 2} {
    set y [expr {$start(y) + $row * $half_pitch}]
    for {set column $parity} {$column <= $steps(x)} {incr column 2} {
      set x [expr {$start(x) + $column * $half_pitch}]
      foreach strap [lsort -real -unique $straps] {
        if {abs($strap - $x) <= $bump_pad / 2} {
          lappend points [format {["%s", %.3f, %.3f]} $bump_layer $strap $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "Bumps: no $bump_layer strap of $net lies under a pad"
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
# Written by Tcl itself, since OpenROAD's log doubled a character where it split the long line.
set file [open $::env(FLOW_OUT)/bumps.toml w]
puts $file [join $lines "\n"]
close $file
