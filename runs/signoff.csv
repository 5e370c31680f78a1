name,figure,value
rgc,bench_cycles_per_sample,2
rgc,bench_fast_loop_cycles,7
rgc,bench_replay_cycles_per_sample,12.03
rgc,cell_area_um2,15169.8
rgc,core_area_um2,41016.3
rgc,die_area_um2,41920.2
rgc,excepted_endpoints,4356
rgc,exceptions,16
rgc,hold_slack_ns,0.004808
rgc,max_delays_ns,10.8138
rgc,period_ns,0.8138
rgc,power_mw,73.8794
rgc,setup_slack_ns,0.00376
rgc,synth_cells,107696
rgc,timed_endpoints,49351
rgc,wire_length_um,501219
rgc_quad,cell_area_um2,17.321
rgc_quad,core_area_um2,174808
rgc_quad,die_area_um2,178676
rgc_quad,excepted_endpoints,32
rgc_quad,exceptions,8
rgc_quad,hold_slack_ns,-0.338268
rgc_quad,max_delays_ns,10.8138
rgc_quad,period_ns,0.8138
rgc_quad,power_mw,295.688
rgc_quad,setup_slack_ns,-0.2218
rgc_quad,synth_cells,0
rgc_quad,timed_endpoints,1428
rgc_quad,wire_length_um,9845.34
