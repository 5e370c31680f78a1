name,figure,value
rgc,bench_cycles_per_sample,2
rgc,bench_fast_loop_cycles,7
rgc,bench_replay_cycles_per_sample,12.03
rgc,cell_area_um2,13227.6
rgc,core_area_um2,37630.9
rgc,die_area_um2,38496.8
rgc,excepted_endpoints,4606
rgc,exceptions,16
rgc,hold_slack_ns,0.00453
rgc,max_delays_ns,10.8138
rgc,period_ns,0.8138
rgc,power_mw,73.9826
rgc,setup_slack_ns,0.007134
rgc,synth_cells,89110
rgc,timed_endpoints,49077
rgc,wire_length_um,455634
rgc_quad,cell_area_um2,17.321
rgc_quad,core_area_um2,160817
rgc_quad,die_area_um2,164528
rgc_quad,excepted_endpoints,32
rgc_quad,exceptions,8
rgc_quad,hold_slack_ns,-0.296353
rgc_quad,max_delays_ns,10.8138
rgc_quad,period_ns,0.8138
rgc_quad,power_mw,296.102
rgc_quad,setup_slack_ns,-0.168963
rgc_quad,synth_cells,0
rgc_quad,timed_endpoints,1428
rgc_quad,wire_length_um,9633.51
