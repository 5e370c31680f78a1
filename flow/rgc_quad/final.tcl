source [file join [file dirname [info script]] session.tcl]
set ::clock_tree_built 1
load_stage $out/5_route.odb

# PIN STUBS
source [file join [file dirname [info script]] .. pin_stubs.tcl]

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out/final.v

# GDS
# KLayout finds a relative LEF path from the DEF's folder, so every path goes in whole.
set gds_files {}
foreach vt $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[string range $vt 0 end-2]_220121a.gds
}
set lef_files [lmap lef [concat $tech_lef $cell_lefs $leg_lef] {file normalize $lef}]
exec klayout -zz -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd def_file=$out/final.def \
  -rd gds_file=$out/final.gds -rd design_top=$design_top \
  -rd leg_gds=[file normalize $leg_gds] -rd leg_name=$leg_master \
  -rd lef_files=[join $lef_files] -rd gds_files=[join $gds_files] \
  -r [file join [file dirname [info script]] stream.py] >@ stdout 2>@ stderr

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# REPORTS
# The top's own latency to each leg's clock pins, late at the slow corner and early at the fast one.
report_design_area
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  foreach leg $leg_instances {
    set pin [get_pins $leg/$clock]
    puts [format "Clock %s at %s: %.1f ps at the slow corner, %.1f ps at the fast corner" $clock $leg/$clock \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
