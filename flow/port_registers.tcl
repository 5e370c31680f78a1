# Port buffers start inside the core next to their pin, and detailed placement legalizes them.
proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A port register's site is the core point nearest its pin. Where a macro and its halo cover that point,
# the site moves along the edge past the nearer end of the macro.
proc register_site {bterm} {
  global row_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  set upright [expr {[$pin xMax] <= [$core xMin] || [$pin xMin] >= [$core xMax]}]
  set halo_x [expr {round([lindex $row_halo 0] * $dbu)}]
  set halo_y [expr {round([lindex $row_halo 1] * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    if {$upright} {
      set y [expr {($y - $y0 < $y1 - $y && $y0 > [$core yMin]) || $y1 >= [$core yMax] ? $y0 : $y1}]
    } else {
      set x [expr {($x - $x0 < $x1 - $x && $x0 > [$core xMin]) || $x1 >= [$core xMax] ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

# The register behind a port, reached through cells of one signal input only: the flop that drives an
# output, or the one flop whose D an input reaches without branching. Empty when there is none.
proc port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        return $inst
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
    return ""
  }
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
}

proc port_registers {} {
  global port_register_ports
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $port_register_ports {
      if {[string match $pattern [$bterm getName]]} {
        set register [port_register $bterm]
        if {$register ne ""} {
          dict set found [$bterm getName] $register
        }
        break
      }
    }
  }
  return $found
}

proc port_drive_port {name} {
  foreach pattern $::port_drive_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
