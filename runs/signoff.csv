name,figure,value
rgc,bench_cycles_per_sample,2
rgc,bench_fast_loop_cycles,7
rgc,bench_replay_cycles_per_sample,12.03
rgc,cell_area_um2,15877
rgc,core_area_um2,41016.3
rgc,die_area_um2,41920.2
rgc,excepted_endpoints,4356
rgc,exceptions,16
rgc,hold_slack_ns,0.01169
rgc,max_delays_ns,10.8138
rgc,period_ns,0.8138
rgc,power_mw,76.5279
rgc,setup_slack_ns,0.005093
rgc,synth_cells,107696
rgc,timed_endpoints,49351
rgc,wire_length_um,507323
rgc_quad,cell_area_um2,17.321
rgc_quad,core_area_um2,174808
rgc_quad,die_area_um2,178676
rgc_quad,excepted_endpoints,32
rgc_quad,exceptions,8
rgc_quad,hold_slack_ns,-0.323434
rgc_quad,max_delays_ns,10.8138
rgc_quad,period_ns,0.8138
rgc_quad,power_mw,306.283
rgc_quad,setup_slack_ns,-0.249838
rgc_quad,synth_cells,0
rgc_quad,timed_endpoints,1428
rgc_quad,wire_length_um,9845.34
