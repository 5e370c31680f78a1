source [file join [file dirname [info script]] .. openroad.tcl]

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design_top
foreach sdc $flow_sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST SUMMARY
set kinds {cells logic flops clock_gates buffers macros}
foreach kind [concat $kinds L R SL] {
  set kind_count($kind) 0
  set kind_area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set master_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    set kind flops
  } elseif {[string match ICG* $name]} {
    set kind clock_gates
  } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
    set kind buffers
  } else {
    set kind logic
  }
  set groups [list $kind]
  if {$kind ne "macros"} {
    lappend groups cells [lindex [split $name _] end]
  }
  foreach group $groups {
    incr kind_count($group)
    set kind_area($group) [expr {$kind_area($group) + $master_area}]
  }
}
set report [open $out/synth_cells.txt w]
foreach kind $kinds {
  puts $report [format "%-12s %7d cells %9.1f um2" $kind $kind_count($kind) $kind_area($kind)]
}
foreach flavour {L R SL} {
  puts $report [format "%-12s %7d cells %8.1f%%" ${flavour}VT $kind_count($flavour) [expr {100.0 * $kind_count($flavour) / $kind_count(cells)}]]
}
close $report
puts [exec cat $out/synth_cells.txt]

# THRESHOLD FLAVOURS
# ABC takes SLVT wherever it is faster, which can go past the share allowed. The SLVT cells with the most
# slack before placement go back to LVT until the share is at the cap, so only cells far from critical move.
set slvt_cells [get_cells * -filter "ref_name =~ *_SL"]
set slvt_allowed [expr {int($slvt_cap * $kind_count(cells))}]
if {[llength $slvt_cells] > $slvt_allowed} {
  set ranked {}
  foreach cell $slvt_cells {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $cell]
  }
  set moved 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $slvt_cells] - $slvt_allowed - 1}]] {
    set inst [sta::sta_to_db_inst [lindex $entry 1]]
    if {[$inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]]} {
      incr moved
    }
  }
  puts [format "Flavours: %d SLVT cells moved to LVT, SLVT now %.1f%% of cells" $moved \
    [expr {100.0 * ([llength $slvt_cells] - $moved) / $kind_count(cells)}]]
}
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# CORE SIZE
# The scan swap comes after this, so each flop is counted at its scan twin's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
# The core height is a whole number of eight-row steps. With four rows of margin on each side the die height is
# one too, so stacked legs keep their side pins on the M4 tracks.
set core_height [snap_up [expr {sqrt($core_area / $core_aspect)}] [expr {8 * $row_height}]]
set core_width [snap_up [expr {$core_aspect * $core_height}] $site_width]
puts [format "Floorplan: %.0f um2 of cells and %.0f um2 of macros at %.0f%% give a core of %.2f x %.2f um" \
  $cell_area $macro_area [expr {100 * $core_utilization}] $core_width $core_height]

# From RTL freeze on the core keeps its frozen size, since a derivation from a later netlist moves every pin and
# the rows under the clock entry buffers (r08).
lassign $frozen_core core_width core_height
puts [format "Floorplan: core fixed at %.3f x %.3f um, %.1f%% utilization" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Macro y positions sit on the M4 track grid, so the west-edge pins land on tracks.
set m4_pitch 0.048
set capture_master [$db findMaster fakeram_256x128]
set south_west_master [$db findMaster fakeram_256x64]
set capture_width [expr {[$capture_master getWidth] / double($dbu)}]
set capture_height [expr {[$capture_master getHeight] / double($dbu)}]
set south_west_width [expr {[$south_west_master getWidth] / double($dbu)}]
foreach {name orient} [concat $capture_macros $south_west_macros] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "Floorplan: macro $name is not in the netlist"
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $capture_macros] / 2 + [llength $south_west_macros] / 2} {
  error "Floorplan: the netlist has $macro_count macros, the floorplan places [expr {[llength $capture_macros] / 2 + [llength $south_west_macros] / 2}]"
}

# South-west group: delay lines and coefficient store along the south edge, pins facing east.
set x $core_left
set y [snap_up $core_bottom $m4_pitch]
foreach {name orient} $south_west_macros {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set south_west_right [expr {$x + $south_west_width}]
  set x [snap_up [expr {$south_west_right + $south_west_channel}] $site_width]
}

# Capture band: two facing pairs along the north edge, starting one channel east of the south-west group.
set capture_left $x
set y [snap_down [expr {$core_top - $capture_height}] $m4_pitch]
set pair_position 0
foreach {name orient} $capture_macros {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set capture_right [expr {$x + $capture_width}]
  if {$pair_position == 0} {
    set x [snap_up [expr {$capture_right + $capture_channel}] $site_width]
  } else {
    set x $capture_right
  }
  set pair_position [expr {1 - $pair_position}]
}
set capture_bottom $y
set east_strip [expr {$core_right - $capture_right}]
puts [format "Floorplan: capture band %.2f to %.2f um, east strip %.2f um" $capture_left $capture_right $east_strip]
if {$east_strip < $row_min_width} {
  error "Floorplan: the east strip is [format %.2f $east_strip] um, narrower than a tapped row"
}

# KEEP-OUT
# The north-west corner is held for the leg's thermal sensor and process monitor: no rows, cells or wiring on M1 to M7.
set keepout_right [expr {int(round($keepout_size * $dbu))}]
set keepout_bottom [expr {int(round(($die_height - $keepout_size) * $dbu))}]
set keepout_top [expr {int(round($die_height * $dbu))}]
odb::dbBlockage_create $block 0 $keepout_bottom $keepout_right $keepout_top
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] 0 $keepout_bottom $keepout_right $keepout_top
}
set row_start [expr {int(round([snap_up [expr {$keepout_size + [lindex $row_halo 0]}] $site_width] * $dbu))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMin] >= $keepout_right} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set row_y [$box yMin]
  set sites [expr {([$box xMax] - $row_start) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_start $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# ROWS AND TAPS
# Rows under 14 um beside a macro would get no tap, so tapcell drops them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1] -row_min_width $row_min_width

# PINS
source [file join [file dirname [info script]] pins.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] .. scan_swap.tcl]

# TIE CELLS
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie_low_cell /]] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie_high_cell /]] 0]

report_design_area
write_db $out/2_floorplan.odb
