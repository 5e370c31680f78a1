# The router may enter a pin with a via whose metal is shorter along the pin than the layer's minimum length
# (M4.W.5 and M5.W.5, 44 nm), and the GDS draws the pin itself on its pin datatype only. Such a pin gets its
# own box as metal on its net, so the deck sees one wire of full length (four east pins of the leg in r17,
# and 123 east ports of the stack in r18).
set block [ord::get_db_block]
set min_pin_metal [expr {44 * [$block getDbUnitsPerMicron] / 1000}]  ;# dbu, M4.W.5 and M5.W.5
set stub_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$pin getTechLayer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set low {}
  set high {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$path_shape cget -layer] ne $layer || [$shape xMax] < [$pin xMin] || [$shape xMin] > [$pin xMax] \
        || [$shape yMax] < [$pin yMin] || [$shape yMin] > [$pin yMax]} {
        continue
      }
      if {$horizontal} {
        lappend low [$shape xMin]
        lappend high [$shape xMax]
      } else {
        lappend low [$shape yMin]
        lappend high [$shape yMax]
      }
    }
  }
  if {$low ne "" && [tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low] >= $min_pin_metal} {
    continue
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath $layer ROUTED
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $encoder addPoint $x $y
  $encoder addRect [expr {[$pin xMin] - $x}] [expr {[$pin yMin] - $y}] [expr {[$pin xMax] - $x}] [expr {[$pin yMax] - $y}]
  $encoder end
  puts "Pin stub: [$bterm getName] gets its [$layer getName] pin box as metal"
  incr stub_pins
}
puts "Pin stubs: $stub_pins pins drawn as metal"
