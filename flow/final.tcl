source [file join [file dirname [info script]] openroad.tcl]
set ::clock_tree_built 1
load_stage $out/7_eco.odb

# PIN STUBS
source [file join [file dirname [info script]] pin_stubs.tcl]

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out/final.v

# GDS
set gds_files {}
foreach vt $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[string range $vt 0 end-2]_220121a.gds
}
exec klayout -zz -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd def_file=$out/final.def \
  -rd gds_file=$out/final.gds -rd design_top=$design_top \
  -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd gds_files=[join $gds_files] \
  -r [file join [file dirname [info script]] stream.py] >@ stdout 2>@ stderr

# PARASITICS
# Each corner reads the SPEF, since one read for both left the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# REPORTS
report_design_area
foreach clock {clk ring_clk} {
  report_clock_latency -clocks $clock -scenes slow
  set sinks [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"]
  set latencies [lsort -real [lmap pin $sinks {get_property $pin arrival_max_rise}]]
  puts [format "Clock %s, late arrival at the slow corner: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $clock \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $latencies 0] [lindex $latencies end] \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
