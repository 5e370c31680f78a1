source [file join [file dirname [info script]] openroad.tcl]
set ::clock_tree_built 1
load_stage $out/5_cts.odb
file mkdir $out/reports

# SCAN ENABLE
# scan_en is held at 0 by case analysis, so the repairs before this left its 11,909 loads on the port's net.
# With the pin free, repair_design buffers it for the shift mode.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# GLOBAL ROUTE
# global_route stops on any overflow that is left, so detailed routing never starts on a congested result.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out/reports/6_congestion.rpt -verbose

# TIMING REPAIR AT GLOBAL ROUTE
# scan_en is left free here too, so the shift paths keep their hold repair.
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
global_route -start_incremental
# The gate copies' enable nets came out of detailed routing up to 13% over the slew limit at SS that the
# global-route estimate had met (r07b), so slew is repaired with a margin here.
repair_design -slew_margin $route_slew_margin
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [info script]] input_hold.tcl]
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -verbose
unset_dont_use $hold_delay_cells
# Scan hops get the smaller margin of the tree stage.
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name==SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $route_hold_margin -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $shift_hold_margin -verbose
restore_input_hold
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}

# ANTENNA REPAIR
# The kit's LEFs carry no antenna rules and no diode cell, so this only warns (GRT-0246) for now.
repair_antennas -iterations 3
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out/reports/6_route_drc.rpt -output_maze $out/reports/6_maze.log \
  -drc_report_iter_step 5 -verbose 1

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $out/reports/6_antennas.rpt

report_design_area
write_db $out/6_route.odb
