source [file join [file dirname [info script]] session.tcl]
set ::clock_tree_built 1
load_stage $out/4_place.odb
file mkdir $out/reports

# WEST PORT NETS
# Each west port net is kept from the router as a special net, and gets one straight M4 wire over its port and leg
# pin after detailed routing. At 1.1's leg pitch of 162.27 um the west pins of legs 1 to 3 lay off the stack's M4
# tracks, and the router reached two of them in each leg with a track wire beside the pin and a via onto the part of
# the pin that the leg's own wire leaves bare, which broke the DRC deck in r15 and r16. From 1.2 the legs are a
# whole number of M4 pitches high, so the wire lies on the pin's own track, and the step is kept because it holds
# for a leg of any height. A wire drawn before routing was gone from the routed database (r17).
set block [ord::get_db_block]
set west_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set port [[lindex [$bterm getBPins] 0] getBBox]
  if {[$port xMin] != 0} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "Route: west port [$bterm getName] reaches [llength $iterms] pins"
  }
  set pin [[lindex $iterms 0] getBBox]
  if {[$pin yMin] != [$port yMin] || [$pin yMax] != [$port yMax]} {
    error "Route: west port [$bterm getName] is not level with its leg pin"
  }
  set layer [[lindex [[lindex [[[lindex $iterms 0] getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  if {[$pin dy] != [$layer getWidth]} {
    error "Route: west pin of [$bterm getName] is [$pin dy] dbu high, not one wire width"
  }
  $net setSpecial
  lappend west_nets [list $net $layer [$port xMin] [$pin xMax] [$pin yCenter]]
}
puts "Route: [llength $west_nets] west port nets kept from the router"

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/reports/5_congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $out/reports/5_route_drc.rpt -output_maze $out/reports/5_maze.log -verbose 1

# WEST PORT WIRES
foreach west $west_nets {
  lassign $west net layer x_min x_max y
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x_min $y 0
  $encoder addPoint $x_max $y 0
  $encoder end
  $net clearSpecial
}
puts "Route: [llength $west_nets] west ports joined to their leg pins by straight wires"

# WIRES ON ABUTTED PINS
# A net between two legs was kept from the router as a special net, since its pins touch. It gets a wire along
# both pins here and becomes a routed net again, so that extraction annotates it.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$net getITerms] first second
  set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set box [$first getBBox]
  $box merge [$second getBBox]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [$box xCenter] [$box yMin] 0
  $encoder addPoint [$box xCenter] [$box yMax] 0
  $encoder end
  $net clearSpecial
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $out/reports/5_antennas.rpt

report_design_area
write_db $out/5_route.odb
