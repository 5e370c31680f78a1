source [file join [file dirname [info script]] openroad.tcl]
load_stage $out/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# PORT BUFFERS
# Synthesis buffers stay out of the placement, and repair puts back what the placed netlist needs.
remove_buffers
buffer_ports -buffer_cell [lindex $buffer_cell 0]

# PORT REGISTERS
# Every port is registered at its edge, so that the Liberty views' port arcs hold only the pin's wire and
# buffer. Left free, the placer drew port registers to their logic, up to 204 um from the pin (sync_out in r24).
# They stay fixed at their pins through global placement and are legalized with the rest.
source [file join [file dirname [info script]] port_registers.tcl]
set port_register_map [port_registers]
set port_register_insts [dict values $port_register_map]
puts "Port registers held at their pins: [dict size $port_register_map]"
set core [$block getCoreArea]
dict for {name register} $port_register_map {
  lassign [register_site [$block findBTerm $name]] x y
  set master [$register getMaster]
  $register setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] [expr {min($y, [$core yMax] - [$master getHeight])}]
  $register setPlacementStatus FIRM
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach register $port_register_insts {
  $register setPlacementStatus PLACED
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS AT THEIR PINS
# The placer drew some port buffers tens of microns into the core, and the wire between pin and buffer then
# lay outside the Liberty views' arcs, which missed the full design's port timing by up to 10 ps (r07b).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] eq [lindex $buffer_cell 0]} {
    place_at_pin $inst $bterm
  }
}

# OUTPUT PORT DRIVE
# A stack has no registers of its own, so each clk output's arc counts in full against the stack's budget.
# The output port registers and the cells between them and their pins take SLVT, and the inverter and the
# port buffer a stronger drive. On r25's sync_out this took 31 ps off the arc at SS, of which the flop gave 18.
set port_drive_count 0
dict for {name register} $port_register_map {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "OUTPUT" || ![port_drive_port $name]} {
    continue
  }
  set net [$bterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $register} {
      set faster [regsub {_L$} $master _SL]
    } elseif {[string match INV* $master]} {
      set faster $port_drive_inverter
    } elseif {[string match BUF* $master]} {
      set faster $port_drive_buffer
    } else {
      error "Output port drive: $name passes [$inst getName] ($master), neither inverter nor buffer"
    }
    if {$faster ne $master} {
      if {![$inst swapMaster [$db findMaster $faster]]} {
        error "Output port drive: [$inst getName] of $name cannot take $faster"
      }
      incr port_drive_count
    }
    if {$inst eq $register} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
puts "Output port drive: $port_drive_count cells swapped"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie_low_cell /]] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie_high_cell /]] 0]

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Sizing and Vt swaps at placement took the worst slack from -110 to -42 ps on the first netlist of r03.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
    incr slvt [string match *_SL [[$inst getMaster] getName]]
  }
}
puts [format "Placed: %d cells, SLVT %.1f%% of them" $cells [expr {100.0 * $slvt / $cells}]]
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 10 -format summary -corner slow
report_checks -path_delay max -path_group clk -fields {fanout cap slew} -digits 1 -corner slow
write_db $out/4_place.odb
