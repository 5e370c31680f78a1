name,figure,value
rgc_quad,cell_area_um2,17.321
rgc_quad,core_area_um2,174808
rgc_quad,die_area_um2,176093
rgc_quad,excepted_endpoints,32
rgc_quad,exceptions,8
rgc_quad,hold_slack_ns,-0.412491
rgc_quad,max_delays_ns,10.8138
rgc_quad,period_ns,0.8138
rgc_quad,power_mw,0.159266
rgc_quad,setup_slack_ns,-0.256015
rgc_quad,timed_endpoints,1428
rgc_quad,wire_length_um,9199.71
