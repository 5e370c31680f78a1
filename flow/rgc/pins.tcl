proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins go in order from the start of the span to its end, at an even step on the layer's track grid.
proc spread_pins {names edge start end} {
  global pin_layer_horizontal pin_layer_vertical die_width die_height
  if {$edge in {west east}} {
    set layer $pin_layer_horizontal
    set pitch 0.048
    set offset 0.012
    set size {0.24 0.024}
  } else {
    set layer $pin_layer_vertical
    set pitch 0.048
    set offset 0.012
    set size {0.024 0.24}
  }
  set step [expr {floor(($end - $start) / max(1, [llength $names] - 1) / $pitch) * $pitch}]
  set position [expr {$offset + ceil(($start - $offset) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $die_width $position]}
      south {set location [list $position 0]}
      north {set location [list $position $die_height]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# ABUTMENT PINS
# Sync and ring pins share one window of the east strip, at the same x on both edges, so stacked copies join.
set south_pins [concat sync_in ring_in_frame [port_names ring_in_data*]]
set north_pins [concat sync_out ring_out_frame [port_names ring_out_data*]]
set window_width [expr {([llength $south_pins] - 1) * $abutment_pin_pitch}]
set window_start [expr {($capture_right + $core_right - $window_width) / 2}]
spread_pins $south_pins south $window_start [expr {$window_start + $window_width}]
spread_pins $north_pins north $window_start [expr {$window_start + $window_width}]

# WEST STREAMS
# The reference enters beside the delay-line SRAMs, the observation above them, clear of the keep-out.
set south_west_top [expr {$core_bottom + [[$db findMaster fakeram_256x64] getHeight] / double($dbu)}]
set keepout_edge [expr {$die_height - $keepout_size}]
spread_pins [concat ref_valid [port_names ref_i*] [port_names ref_q*]] west \
  [expr {$core_bottom + 2}] [expr {$south_west_top - 2}]
spread_pins [concat obs_valid [port_names obs_i*] [port_names obs_q*]] west \
  [expr {$south_west_top + 2}] [expr {$keepout_edge - 2}]

# EAST STREAMS
# Residual in and upstream out sit beside the fast loop, in the band under the capture SRAMs.
set band_middle [expr {($core_bottom + $capture_bottom) / 2}]
spread_pins [concat res_valid [port_names res_i*] [port_names res_q*]] east \
  [expr {$core_bottom + 2}] [expr {$band_middle - 1}]
spread_pins [concat up_valid [port_names up_i*] [port_names up_q*]] east \
  [expr {$band_middle + 1}] [expr {$capture_bottom - 2}]

# EAST CLOCKS, RESETS AND TEST
# clk enters at the middle of the east edge, under the root of its tree.
set middle [expr {$die_height / 2}]
spread_pins {clk ring_clk rst_n ring_rst_n scan_en test_mode} east $middle [expr {$middle + 5}]
set scan_pins {}
for {set chain 0} {$chain <= $scan_chain_ring} {incr chain} {
  lappend scan_pins scan_in\[$chain\] scan_out\[$chain\]
}
spread_pins $scan_pins east [expr {$middle + 8}] [expr {$die_height - 4}]

# Every port must have been placed by name above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Pins: port [$bterm getName] has no place in the pin plan"
  }
}
