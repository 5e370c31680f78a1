source [file join [file dirname [info script]] session.tcl]

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $leg_lef] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design_top
foreach sdc $flow_sdc_files {
  read_sdc $sdc
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $leg_master]
set leg_width [$master getWidth]
set leg_height [$master getHeight]

# DIE AND CORE
# The die leaves a margin west, south and north of the legs, so that each port reaches its leg pin by a routed wire.
# The core spans the legs and the channel, so that the stack's grid covers the legs, and keeps the place against the
# legs that it had without the margin, so the straps still land on the legs' pins. With the core's edges on the legs'
# south and north edges, pdngen left an M7 channel along leg 3's north edge unrepaired (PDN-0179).
# Rows are cut back to the channel below.
set outline [expr {round($outline_margin * $dbu)}]
set margin [expr {round($channel_margin * $dbu)}]
set die_width [expr {$outline + $leg_width + round($channel_width * $dbu)}]
set die_height [expr {2 * $outline + [llength $leg_instances] * $leg_height}]
initialize_floorplan -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list [expr {$outline / double($dbu)}] [expr {($outline + $margin) / double($dbu)}] \
    [expr {($die_width - $margin) / double($dbu)}] [expr {($die_height - $outline - $margin) / double($dbu)}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, channel %.3f um, margin %.3f um" [expr {$die_width / double($dbu)}] \
  [expr {$die_height / double($dbu)}] $channel_width $outline_margin]

# LEGS
set index 0
foreach name $leg_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $leg_master} {
    error "Floorplan: $name is not a $leg_master instance"
  }
  $inst setOrient R0
  $inst setLocation $outline [expr {$outline + $index * $leg_height}]
  $inst setPlacementStatus FIRM
  incr index
}

# ABUTMENT
# Every net between two legs must join by touching pins: the same x span, the driver's pin ending where
# the load's starts.
# Nets whose pins meet need no wire, and are marked special so that the router leaves them alone. The leg's
# obstructions beside its edge pins leave the router no access point on them (DRT-0073).
set joined 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  lassign $iterms first second
  if {[$first isOutputSignal]} {
    set driver [$first getBBox]
    set load [$second getBBox]
  } else {
    set driver [$second getBBox]
    set load [$first getBBox]
  }
  if {[$driver xMin] != [$load xMin] || [$driver xMax] != [$load xMax] || [$driver yMax] != [$load yMin]} {
    error [format "Floorplan: %s does not abut, driver x %.3f to %.3f top %.3f, load x %.3f to %.3f bottom %.3f" \
      [$net getName] [expr {[$driver xMin] / double($dbu)}] [expr {[$driver xMax] / double($dbu)}] \
      [expr {[$driver yMax] / double($dbu)}] [expr {[$load xMin] / double($dbu)}] [expr {[$load xMax] / double($dbu)}] \
      [expr {[$load yMin] / double($dbu)}]]
  }
  $net setSpecial
  incr joined
}
set chain_nets [expr {([llength $leg_instances] - 1) * 10}]  ;# sync, frame and eight data bits a join
if {$joined != $chain_nets} {
  error "Floorplan: $joined nets join legs by abutment, $chain_nets expected"
}
puts "Floorplan: $joined nets join the legs by abutment"

# LEG BLOCKAGES
# The stack's wiring and channel straps stay off the legs on M1 to M6, whatever the detail of the leg's abstract.
# A band at each leg edge stays open for the pin access.
set inset [expr {round($leg_edge_band * $dbu)}]
foreach name $leg_instances {
  set box [[$block findInst $name] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [expr {[$box xMin] + $inset}] \
      [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# ROWS AND TAPS
# Rows stay only in the channel, with a margin to the legs.
cut_rows -halo_width_x $channel_margin -halo_width_y 0
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Each stream and chain-end port sits on the die edge beside its leg pin, and the router joins the two.
proc place_port {bterm layer x_min y_min x_max y_max} {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
}

# A port on the east edge goes on the M4 track nearest its leg pin, because a port off the track grid broke the
# router's connectivity check. With legs a whole number of M4 pitches high (155.52 um from release 1.2) that is
# the pin's own level. At 1.1's 162.27 um the east ports of legs 1 to 3 moved by 18, 12 and 6 nm.
# A port on the west edge lies level with its leg pin, since the route stage draws that net as one straight wire.
# South and north pins are on the vertical tracks already, since the margin is a whole number of pitches.
set m4 [[$db getTech] findLayer M4]
set m4_pitch [$m4 getPitch]
set m4_width [$m4 getWidth]
set m4_offset [expr {$m4_pitch / 4}]
set depth [expr {round($pin_depth * $dbu)}]
set moved_ports 0
set off_track_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $shared_inputs} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "Floorplan: port [$bterm getName] reaches [llength $iterms] leg pins"
  }
  set iterm [lindex $iterms 0]
  set box [$iterm getBBox]
  set leg [[$iterm getInst] getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set y [expr {round(([$box yCenter] - $m4_offset) / double($m4_pitch)) * $m4_pitch + $m4_offset}]
  if {[$box xMax] == [$leg xMax]} {
    place_port $bterm $m4 [expr {$die_width - $depth}] [expr {$y - $m4_width / 2}] $die_width \
      [expr {$y + $m4_width / 2}]
    if {$y != [$box yCenter]} {
      incr moved_ports
    }
  } elseif {[$box xMin] == [$leg xMin]} {
    if {$layer ne $m4} {
      error "Floorplan: west pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on M4"
    }
    place_port $bterm $m4 0 [$box yMin] $depth [$box yMax]
    if {$y != [$box yCenter]} {
      incr off_track_ports
    }
  } elseif {[$box yMin] == [$leg yMin]} {
    place_port $bterm $layer [$box xMin] 0 [$box xMax] $depth
  } elseif {[$box yMax] == [$leg yMax]} {
    place_port $bterm $layer [$box xMin] [expr {$die_height - $depth}] [$box xMax] $die_height
  } else {
    error "Floorplan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no edge of its leg"
  }
}
puts [format "Floorplan: leg pitch %.3f um, %d east ports moved onto the M4 tracks, %d west ports off them" \
  [expr {$leg_height / double($dbu)}] $moved_ports $off_track_ports]

# The shared inputs enter at the middle of the east edge, beside their tree roots, four M4 tracks apart.
set y [expr {($die_height / 2 / $m4_pitch) * $m4_pitch + $m4_offset}]
foreach name $shared_inputs {
  place_port [$block findBTerm $name] $m4 [expr {$die_width - $depth}] [expr {$y - $m4_width / 2}] \
    $die_width [expr {$y + $m4_width / 2}]
  set y [expr {$y + 4 * $m4_pitch}]
}

report_design_area
write_db $out/2_floorplan.odb
