source [file join [file dirname [info script]] session.tcl]
load_stage $out/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set leg_east [[[$block findInst [lindex $leg_instances 0]] getBBox] xMax]
set channel_x [expr {($leg_east + [$core xMax]) / 2.0 / $dbu}]
set leaf_x [expr {$leg_east / double($dbu) + $channel_margin}]

# DISTRIBUTION TREES
# Each leg pin gets a leaf buffer beside it, each leg pair a branch buffer halfway between its two leaves, and the
# root sits halfway between the branches. Every leg pin is then the same wire length from the root.
# A trunk buffer halves each run of one leg pitch from the root to a branch. Unbroken over 1.1's 162 um, the reset
# and test trees routed it on M3 and reached the branches at 440 ps of slew at the slow corner, against the limit
# of 320.
# Buffers and nets get different names, since SPEF can't tell a net's node from a pin of an instance of the same name.
proc pin_y {pin} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  return [expr {[$box yCenter] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add_buffer {port level loads x y} {
  global distribution_cell
  set buffer [insert_buffer -buffer_cell $distribution_cell -load_pins $loads -location [list $x $y] \
    -buffer_name ${port}_${level}_buffer -net_name ${port}_$level]
  return [get_full_name $buffer]
}

foreach port $shared_inputs {
  set loads [lsort -dictionary [lmap pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    get_full_name $pin
  }]]
  if {[llength $loads] != [llength $leg_instances]} {
    error "Trees: $port reaches [llength $loads] leg pins"
  }
  set leaves {}
  foreach pin $loads {
    lappend leaves [add_buffer $port leaf [list $pin] $leaf_x [pin_y $pin]]
  }
  set branches {}
  foreach {lower upper} $leaves {
    set y [expr {([pin_y $lower/A] + [pin_y $upper/A]) / 2}]
    lappend branches [add_buffer $port branch [list $lower/A $upper/A] $channel_x $y]
  }
  set middle [expr {([pin_y [lindex $branches 0]/A] + [pin_y [lindex $branches 1]/A]) / 2}]
  set trunks {}
  foreach branch $branches {
    set y [expr {($middle + [pin_y $branch/A]) / 2}]
    lappend trunks [add_buffer $port trunk [list $branch/A] $channel_x $y]
  }
  add_buffer $port root [lmap trunk $trunks {string cat $trunk /A}] $channel_x $middle
}

# CLOCK NETS
# The clock trees' nets keep three times the spacing from other wires. With the usual spacing, the lower trunk of
# clk ran beside the other trees and took 5 fF more than the upper one, which put the legs' latencies 10 ps apart.
create_ndr -name clock_trunk -spacing {M3:M6 *3}
foreach clock {clk ring_clk} {
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells ${clock}_*] -filter "direction == output"]] {
    [sta::sta_to_db_net $net] setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [get_full_name $net]
  }
  [[$block findBTerm $clock] getNet] setSigType CLOCK
}

# LEGALIZATION
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
global_connect

report_design_area
write_db $out/4_place.odb
