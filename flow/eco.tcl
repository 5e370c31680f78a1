source [file join [file dirname [info script]] openroad.tcl]
set ::clock_tree_built 1
load_stage $out/6_route.odb
set block [ord::get_db_block]
file mkdir $out/reports

# EXTRACTED PARASITICS
# Repairs work on the routed wires' parasitics. After repair at global route, the extracted design still
# missed setup by 21 ps and hold by 16 ps at the slow corner (r05).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_before.spef
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -digits 1

# NOTHING TO MEND
# A routed design that meets setup, slew and capacitance on its extracted parasitics, and hold by the ECO's
# margin, keeps its wires. Trial r18t met hold by 0.9 ps after routing and kept that, with nothing in hand for
# flat timing of the stack.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $setup_slack \
  $hold_slack $slew_misses $capacitance_misses]
# The database is copied as routed, because extraction drops the router's patches, and r11's final database,
# written after it, lost them: 33,328 minimum-area markers in the router check and 30,613 in the DRC deck.
if {$setup_slack >= 0 && $hold_slack >= $eco_hold_margin && $slew_misses == 0 && $capacitance_misses == 0} {
  puts "ECO: nothing to mend, the routed database is kept"
  file copy -force $out/6_route.odb $out/7_eco.odb
  file mtime $out/7_eco.odb [clock seconds]
  exit
}

# REPAIRS
# scan_en is left free here too, so the shift paths keep their hold repair.
remove_fillers
global_route -start_incremental
repair_design
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [info script]] input_hold.tcl]
# Setup repair here only resizes. Moves that add or remove buffers build trees from the global routes read
# back from the routed database: rebuffering stopped r17t with RSZ-0074 on a net whose guides reach every pin,
# and buffer removal crashed r18t (signal 11 in stitchTrees).
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -verbose
unset_dont_use $hold_delay_cells
# Scan hops get the smaller margin of the tree stage.
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name==SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $eco_hold_margin -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $shift_hold_margin -verbose
restore_input_hold
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# WIRES
# The router draws every net again from its guide, and took the old wires of nets it kept for shorts
# (a million violations in the first pass of a trial on r05). The wires go, and the guides stay.
global_route -end_incremental -congestion_report_file $out/reports/7_eco_congestion.rpt
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO: wires of $removed nets removed"

# DETAILED ROUTE AND FILL
detailed_route -output_drc $out/reports/7_eco_drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $out/reports/7_eco_antennas.rpt

report_design_area
write_db $out/7_eco.odb
